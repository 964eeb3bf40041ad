`timescale 1ns/1ps

module axis_source #(
  parameter int CAPACITY = 16384,
  parameter int WELLS = 512,
  parameter logic [31:0] SEED = 32'h2545f491
) (
  input  logic        clock,
  input  logic        reset_n,
  input  longint      cycle,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  localparam logic [3:0] TAG_END = 4'hf;
  localparam logic [3:0] TAG_EMPTY = 4'he;

  logic [67:0] beats [CAPACITY];
  logic [67:0] file_beats [CAPACITY];
  int count = 0;
  int index = 0;
  int released = -1;
  logic paused = 1'b0;

  int accepted = 0;
  int wells = 0;
  longint tlast_cycle [WELLS];

  int gap_percent = 0;
  int long_gap_chance = 0;
  int gap_left = 0;
  logic [31:0] random_state = SEED;

  logic tready_sampled = 1'b0;
  logic verbose = 1'b0;
  int errors = 0;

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
      file_beats[n] = {TAG_EMPTY, 64'h0};
    end
    $readmemh(path, file_beats);
    for (int n = 0; n < CAPACITY; n++) begin
      if (file_beats[n][67:64] == TAG_END) begin
        return;
      end
      if (file_beats[n][67:64] == TAG_EMPTY || count == CAPACITY) begin
        $display("BENCH FAIL cycle %0d: %s is missing, truncated or too long", cycle, path);
        errors++;
        return;
      end
      beats[count] = file_beats[n];
      count++;
    end
  endtask

  // drop whatever the block has not taken, as a front end reset with the core would
  task automatic flush();
    count = 0;
    index = 0;
    released = -1;
    paused = 1'b0;
  endtask

  task automatic resume();
    released = index;
    paused = 1'b0;
  endtask

  function automatic logic done();
    return index >= count;
  endfunction

  always @(negedge clock) begin
    tready_sampled <= tready;
    if (!reset_n && tready) begin
      $display("BENCH FAIL cycle %0d: s_axis_tready high during core reset", cycle);
      errors++;
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
      tdata <= '0;
      gap_left = 0;
    end else begin
      if (tvalid && tready_sampled) begin
        if (tlast) begin
          if (wells < WELLS) begin
            tlast_cycle[wells] = cycle;
          end
          if (verbose) begin
            $display("INFO cycle %0d: well %0d in, beat %0d", cycle, wells, accepted);
          end
          wells++;
        end
        index++;
        accepted++;
      end

      if (!(tvalid && !tready_sampled)) begin
        logic present;
        present = index < count;
        if (present && beats[index][65] && released != index) begin
          paused = 1'b1;
          present = 1'b0;
        end
        if (gap_left > 0) begin
          gap_left--;
          present = 1'b0;
        end else if (long_gap_chance > 0 && next_random() % 100000 < long_gap_chance) begin
          gap_left = 20 + next_random() % 400;
          present = 1'b0;
        end else if (gap_percent > 0 && next_random() % 100 < gap_percent) begin
          present = 1'b0;
        end
        tvalid <= present;
        if (present) begin
          tdata <= beats[index][63:0];
          tlast <= beats[index][64];
        end
      end
    end
  end

endmodule
