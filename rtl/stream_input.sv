module stream_input (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        fill_valid,
  output logic [15:0] fill_data,
  output logic        fill_end,
  input  logic        fill_ready,
  output logic        overflow_set
);

  logic        capture_clock;
  logic [63:0] capture_data;
  logic        capture_last;
  logic        capture_valid;
  logic        ready_last;

  logic        beat;
  logic        dropping;
  logic [6:0]  beat_count;
  logic        well_full;
  logic        push;
  logic        close;

  logic [1:0]  queue_valid;
  logic [63:0] queue_data [2];
  logic [1:0]  queue_close;
  logic [1:0]  shifted_valid;
  logic [1:0]  load_next;
  logic [1:0]  load_input;
  logic [1:0]  queue_count;

  logic [3:0]  flow_select;
  logic        fill;
  logic        pop;

  // pin capture
  // the 65% input budget leaves no room for logic before these flops, so the bank is gated
  // by the registered ready and not by the valid pin
  clock_gate capture_gate (
    .clock       (clock),
    .enable      (s_axis_tready),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_data <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_data <= s_axis_tdata;
      capture_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      capture_valid <= s_axis_tvalid;
      ready_last <= s_axis_tready;
    end
  end

  assign beat = capture_valid & ready_last;

  // well length and overflow
  assign well_full = beat_count == 7'd127;
  assign push = beat & ~dropping;
  assign close = capture_last | well_full;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_count <= '0;
      dropping <= 1'b0;
      overflow_set <= 1'b0;
    end else begin
      overflow_set <= push & well_full & ~capture_last;
      if (push) begin
        beat_count <= close ? 7'd0 : beat_count + 7'd1;
      end
      if (push & well_full & ~capture_last) begin
        dropping <= 1'b1;
      end else if (beat & capture_last) begin
        dropping <= 1'b0;
      end
    end
  end

  // two-entry queue, entry 0 at the head
  assign fill = fill_valid & fill_ready;
  assign pop = fill & flow_select[3];

  assign shifted_valid[0] = pop ? queue_valid[1] : queue_valid[0];
  assign shifted_valid[1] = pop ? 1'b0 : queue_valid[1];
  assign load_next[0] = pop & queue_valid[1];
  assign load_next[1] = 1'b0;
  assign load_input[0] = push & ~shifted_valid[0];
  assign load_input[1] = push & shifted_valid[0] & ~shifted_valid[1];

  for (genvar entry = 0; entry < 2; entry++) begin : queue_entry
    logic        entry_clock;
    logic [63:0] data;
    logic        last;

    clock_gate entry_gate (
      .clock       (clock),
      .enable      (load_next[entry] | load_input[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        data <= '0;
        last <= 1'b0;
      end else if (load_next[entry]) begin
        data <= queue_data[1];
        last <= queue_close[1];
      end else begin
        data <= capture_data;
        last <= close;
      end
    end

    assign queue_data[entry] = data;
    assign queue_close[entry] = last;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | load_input;
    end
  end

  // ready
  // a captured beat and one more accepted beat can still arrive after the decision, so ready
  // is given only when both fit behind the queue contents
  assign queue_count = {1'b0, shifted_valid[0] | load_input[0]} + {1'b0, shifted_valid[1] | load_input[1]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= enable & ((queue_count == 2'd0) | ((queue_count == 2'd1) & ~s_axis_tready));
    end
  end

  // unpacker, one flow per cycle from the head
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flow_select <= 4'b0001;
    end else if (fill) begin
      flow_select <= {flow_select[2:0], flow_select[3]};
    end
  end

  always_comb begin
    fill_data = '0;
    for (int flow = 0; flow < 4; flow++) begin
      fill_data |= {16{flow_select[flow]}} & queue_data[0][16 * flow +: 16];
    end
  end

  assign fill_valid = queue_valid[0];
  assign fill_end = queue_close[0] & flow_select[3];

`ifndef SYNTHESIS
  // scan shift, and the capture cycles after it, leave every register arbitrary, so the
  // check rests from scan_en until the next reset
  bit shifted = 1'b0;
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shifted <= 1'b0;
    end else if (test_enable) begin
      shifted <= 1'b1;
    end
  end

  // queue overrun
  queue_no_overrun: assert property (@(posedge clock) disable iff (test_enable || shifted)
    ~push | ~shifted_valid[0] | ~shifted_valid[1]);
`endif

endmodule
