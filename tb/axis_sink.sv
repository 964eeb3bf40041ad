`timescale 1ns/1ps

module axis_sink #(
  parameter int CAPACITY = 32768,
  parameter int WELLS = 512,
  parameter logic [31:0] SEED = 32'h9e3779b9
) (
  input  logic        clock,
  input  logic        reset_n,
  input  longint      cycle,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam logic [3:0] TAG_END = 4'hf;
  localparam logic [3:0] TAG_EMPTY = 4'he;
  localparam int REPORTED = 10;
  localparam int HOLD_CYCLES = 32;
  localparam int HELD_BEATS = 4;

  logic [35:0] expected [CAPACITY];
  logic [35:0] file_beats [CAPACITY];
  int count = 0;
  int index = 0;
  int beat_in_well = 0;

  int received = 0;
  int wells = 0;
  longint first_cycle [WELLS];
  longint tlast_cycle [WELLS];
  int well_beats [WELLS];

  int stall_percent = 0;
  int long_stall_chance = 0;
  int stall_left = 0;
  logic [31:0] random_state = SEED;

  logic [31:0] tdata_sampled = '0;
  logic tvalid_sampled = 1'b0;
  logic tlast_sampled = 1'b0;
  logic stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  logic verbose = 1'b0;
  int errors = 0;

  int held_cycles = 0;
  int burst_left = 0;
  int bursts = 0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic append(input string path);
    for (int n = 0; n < CAPACITY; n++) begin
      file_beats[n] = {TAG_EMPTY, 32'h0};
    end
    $readmemh(path, file_beats);
    for (int n = 0; n < CAPACITY; n++) begin
      if (file_beats[n][35:32] == TAG_END) begin
        return;
      end
      if (file_beats[n][35:32] == TAG_EMPTY || count == CAPACITY) begin
        $display("BENCH FAIL cycle %0d: %s is missing, truncated or too long", cycle, path);
        errors++;
        return;
      end
      expected[count] = file_beats[n];
      count++;
    end
  endtask

  task automatic flush();
    count = 0;
    index = 0;
    beat_in_well = 0;
  endtask

  // beats from the current one to the end of its well, counted up to the output path's depth
  function automatic int beats_left_in_well();
    int beats;
    beats = 0;
    while (beats < HELD_BEATS && index + beats < count) begin
      beats++;
      if (expected[index + beats - 1][32]) begin
        break;
      end
    end
    return beats;
  endfunction

  function automatic logic done();
    return index >= count;
  endfunction

  function automatic string call_text(input logic [8:0] call);
    return $sformatf("len %0d q %0d", call[2:0], call[8:3]);
  endfunction

  task automatic check_beat();
    logic [31:0] want;
    logic want_last;
    if (index >= count) begin
      if (errors < REPORTED) begin
        $display("BENCH FAIL cycle %0d: m_axis beat %0h (last %b) beyond the %0d expected beats",
                 cycle, tdata_sampled, tlast_sampled, count);
      end
      errors++;
      return;
    end
    want = expected[index][31:0];
    want_last = expected[index][32];
    if (tdata_sampled !== want || tlast_sampled !== want_last) begin
      if (errors < REPORTED) begin
        $display("BENCH FAIL cycle %0d: m_axis beat %0d (well %0d, flows %0d and %0d) got %08h last %b [%s | %s], expected %08h last %b [%s | %s]",
                 cycle, index, wells, 2 * beat_in_well, 2 * beat_in_well + 1,
                 tdata_sampled, tlast_sampled, call_text(tdata_sampled[8:0]), call_text(tdata_sampled[24:16]),
                 want, want_last, call_text(want[8:0]), call_text(want[24:16]));
      end
      errors++;
    end
    index++;
  endtask

  always @(negedge clock) begin
    tdata_sampled <= tdata;
    tvalid_sampled <= tvalid;
    tlast_sampled <= tlast;
    if (!reset_n && tvalid) begin
      $display("BENCH FAIL cycle %0d: m_axis_tvalid high during core reset", cycle);
      errors++;
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tready <= 1'b0;
      stalled = 1'b0;
      stall_left = 0;
      held_cycles = 0;
      burst_left = 0;
    end else begin
      logic ready;

      if (stalled && !(tvalid_sampled && tdata_sampled === stalled_data && tlast_sampled === stalled_last)) begin
        if (errors < REPORTED) begin
          $display("BENCH FAIL cycle %0d: m_axis changed while stalled (valid %b data %08h last %b, held %08h last %b)",
                   cycle, tvalid_sampled, tdata_sampled, tlast_sampled, stalled_data, stalled_last);
        end
        errors++;
      end

      // a beat held for HOLD_CYCLES leaves the output path full, so the next
      // HELD_BEATS beats of its well must come without a gap in m_axis_tvalid
      if (burst_left > 0 && !tvalid_sampled) begin
        if (errors < REPORTED) begin
          $display("BENCH FAIL cycle %0d: m_axis_tvalid low after %0d of %0d beats that the output path held",
                   cycle, HELD_BEATS - burst_left, HELD_BEATS);
        end
        errors++;
        burst_left = 0;
      end
      if (tvalid_sampled && tready) begin
        if (held_cycles >= HOLD_CYCLES && beats_left_in_well() == HELD_BEATS) begin
          burst_left = HELD_BEATS;
          bursts++;
        end
        if (burst_left > 0) begin
          burst_left--;
        end
      end
      held_cycles = (tvalid_sampled && !tready) ? held_cycles + 1 : 0;

      if (tvalid_sampled && tready) begin
        if (beat_in_well == 0 && wells < WELLS) begin
          first_cycle[wells] = cycle;
        end
        check_beat();
        received++;
        beat_in_well++;
        if (tlast_sampled) begin
          if (wells < WELLS) begin
            tlast_cycle[wells] = cycle;
            well_beats[wells] = beat_in_well;
          end
          if (verbose) begin
            $display("INFO cycle %0d: well %0d out, %0d beats", cycle, wells, beat_in_well);
          end
          wells++;
          beat_in_well = 0;
        end
      end

      stalled = tvalid_sampled && !tready;
      stalled_data = tdata_sampled;
      stalled_last = tlast_sampled;

      ready = 1'b1;
      if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else if (long_stall_chance > 0 && next_random() % 100000 < long_stall_chance) begin
        stall_left = 500 + next_random() % 2500;
        ready = 1'b0;
      end else if (stall_percent > 0 && next_random() % 100 < stall_percent) begin
        ready = 1'b0;
      end
      tready <= ready;
    end
  end

endmodule
