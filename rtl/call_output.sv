module call_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        drain_ready,
  input  logic [1:0]  drain_buffer,
  input  logic [8:0]  drain_last_flow,
  output logic        drain_read,
  output logic [8:0]  drain_flow,
  output logic        drain_done,
  input  logic [63:0] read_data,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        output_empty,
  output logic        well_completed
);

  localparam int ENTRIES = 4;

  logic [2:0]  credits;
  logic        credit_take;
  logic [1:0]  credit_return;

  logic [3:1]  read_valid;
  logic [3:1]  read_odd;
  logic [3:1]  read_last;
  logic [1:0]  read_buffer [1:3];
  logic [8:0]  read_call;

  logic        even_clock;
  logic [8:0]  even_call;
  logic        beat_clock;
  logic        beat_valid;
  logic [17:0] beat_calls;
  logic        beat_last;

  logic [1:0]  transit_valid;
  logic [17:0] transit_calls [2];
  logic [1:0]  transit_last;

  logic [ENTRIES-1:0] fifo_valid;
  logic [17:0]        fifo_calls [ENTRIES];
  logic [ENTRIES-1:0] fifo_last;
  logic [ENTRIES-1:0] shifted_valid;
  logic [ENTRIES-1:0] load_next;
  logic [ENTRIES-1:0] load_input;
  logic               push;
  logic               pop;

  logic               completion_clock;

  // drain reader
  // a beat takes its credit at the read of its even flow, so the odd read never waits
  assign drain_read = drain_ready & (drain_flow[0] | (credits != 3'd0));
  assign drain_done = drain_read & (drain_flow == drain_last_flow);
  assign credit_take = drain_read & ~drain_flow[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_flow <= '0;
    end else if (drain_read) begin
      drain_flow <= drain_done ? 9'd0 : drain_flow + 9'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 3'(ENTRIES);
    end else begin
      credits <= credits - {2'd0, credit_take} + {2'd0, credit_return[1]};
    end
  end

  assign output_empty = credits == 3'(ENTRIES);

  // reads in flight, data in read_data three cycles after the issue
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= '0;
      read_odd <= '0;
      read_last <= '0;
      read_buffer[1] <= '0;
      read_buffer[2] <= '0;
      read_buffer[3] <= '0;
    end else begin
      read_valid <= {read_valid[2:1], drain_read};
      read_odd <= {read_odd[2:1], drain_flow[0]};
      read_last <= {read_last[2:1], drain_done};
      read_buffer[1] <= drain_buffer;
      read_buffer[2] <= read_buffer[1];
      read_buffer[3] <= read_buffer[2];
    end
  end

  assign read_call = read_data[16 * read_buffer[3] +: 9];

  // beat packing
  clock_gate even_gate (
    .clock       (clock),
    .enable      (read_valid[3] & ~read_odd[3]),
    .test_enable (test_enable),
    .gated_clock (even_clock)
  );

  always_ff @(posedge even_clock or negedge reset_n) begin
    if (!reset_n) begin
      even_call <= '0;
    end else begin
      even_call <= read_call;
    end
  end

  clock_gate beat_gate (
    .clock       (clock),
    .enable      (read_valid[3] & read_odd[3]),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_calls <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_calls <= {read_call, even_call};
      beat_last <= read_last[3];
    end
  end

  // two stages across the die
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      transit_valid <= '0;
    end else begin
      beat_valid <= read_valid[3] & read_odd[3];
      transit_valid <= {transit_valid[0], beat_valid};
    end
  end

  for (genvar hop = 0; hop < 2; hop++) begin : transit
    logic        hop_clock;
    logic [17:0] calls;
    logic        last;

    clock_gate hop_gate (
      .clock       (clock),
      .enable      (hop == 0 ? beat_valid : transit_valid[0]),
      .test_enable (test_enable),
      .gated_clock (hop_clock)
    );

    always_ff @(posedge hop_clock or negedge reset_n) begin
      if (!reset_n) begin
        calls <= '0;
        last <= 1'b0;
      end else if (hop == 0) begin
        calls <= beat_calls;
        last <= beat_last;
      end else begin
        calls <= transit_calls[0];
        last <= transit_last[0];
      end
    end

    assign transit_calls[hop] = calls;
    assign transit_last[hop] = last;
  end

  // output fifo, entry 0 drives the port
  assign push = transit_valid[1];
  assign pop = fifo_valid[0] & m_axis_tready;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : fifo_entry
    logic        entry_clock;
    logic        next_valid;
    logic        lower_valid;
    logic [17:0] calls;
    logic        last;

    if (entry == ENTRIES - 1) begin : top
      assign next_valid = 1'b0;
    end else begin : inner
      assign next_valid = fifo_valid[entry + 1];
    end

    if (entry == 0) begin : head
      assign lower_valid = 1'b1;
    end else begin : body
      assign lower_valid = shifted_valid[entry - 1];
    end

    assign shifted_valid[entry] = pop ? next_valid : fifo_valid[entry];
    assign load_next[entry] = pop & next_valid;
    assign load_input[entry] = push & ~shifted_valid[entry] & lower_valid;

    clock_gate entry_gate (
      .clock       (clock),
      .enable      (load_next[entry] | load_input[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        calls <= '0;
        last <= 1'b0;
      end else if (load_next[entry]) begin
        calls <= fifo_calls[(entry + 1) % ENTRIES];
        last <= fifo_last[(entry + 1) % ENTRIES];
      end else begin
        calls <= transit_calls[1];
        last <= transit_last[1];
      end
    end

    assign fifo_calls[entry] = calls;
    assign fifo_last[entry] = last;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_valid <= '0;
    end else begin
      fifo_valid <= shifted_valid | load_input;
    end
  end

  assign m_axis_tvalid = fifo_valid[0];
  assign m_axis_tlast = fifo_last[0];
  assign m_axis_tdata = {7'd0, fifo_calls[0][17:9], 7'd0, fifo_calls[0][8:0]};

  // credit return
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= {credit_return[0], pop};
    end
  end

  // a well's last beat leaving, registered here because the count sits across the die
  clock_gate completion_gate (
    .clock       (clock),
    .enable      ((fifo_valid[0] & fifo_last[0]) | well_completed),
    .test_enable (test_enable),
    .gated_clock (completion_clock)
  );

  always_ff @(posedge completion_clock or negedge reset_n) begin
    if (!reset_n) begin
      well_completed <= 1'b0;
    end else begin
      well_completed <= pop & fifo_last[0];
    end
  end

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

  fifo_no_overrun: assert property (@(posedge clock) disable iff (test_enable || shifted)
    ~push | ~shifted_valid[ENTRIES - 1]);
`endif

endmodule
