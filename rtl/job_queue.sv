module job_queue #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 4
) (
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           test_enable,
  input  logic                           push,
  input  logic [WIDTH-1:0]               push_data,
  input  logic                           pop,
  output logic [WIDTH-1:0]               head,
  output logic                           empty,
  output logic [$clog2(DEPTH+1)-1:0]     count,
  output logic [DEPTH*WIDTH-1:0]         contents
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] target;
  logic                  count_enable;
  logic                  count_clock;

  // entries shift toward the head, so the head needs no read mux
  assign target = pop ? count - 1'b1 : count;

  for (genvar i = 0; i < DEPTH; i++) begin : position
    logic             load;
    logic             shift;
    logic             entry_clock;
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] value;

    if (i == DEPTH - 1) begin : last
      assign above = push_data;
    end else begin : inner
      assign above = entry[i + 1];
    end

    assign load = push && (target == COUNT_BITS'(i));
    assign shift = pop && (COUNT_BITS'(i + 1) < count);

    clock_gate gate (
      .clock       (clock),
      .enable      (load | shift),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else if (load) begin
        value <= push_data;
      end else begin
        value <= above;
      end
    end

    assign entry[i] = value;

    assign contents[i*WIDTH +: WIDTH] = entry[i];
  end

  assign head = entry[0];
  assign empty = (count == '0);

  // occupancy
  assign count_enable = push ^ pop;

  clock_gate count_gate (
    .clock       (clock),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push) begin
      count <= count + 1'b1;
    end else begin
      count <= count - 1'b1;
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

  // the queue is sized for the worst sequence of wells, so a push into a full queue is a design fault
  always @(posedge clock) begin
    if (!test_enable && !shifted) begin
      queue_overflow: assert (!(push && !pop && (count == COUNT_BITS'(DEPTH))));
    end
  end
`endif

endmodule
