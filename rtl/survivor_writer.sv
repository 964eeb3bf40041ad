module survivor_writer #(
  parameter int ACS_LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   survivor_valid,
  input  logic                   survivor_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             survivor_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3*ACS_LANES-1:0] survivor_pointer,
  input  logic [5*ACS_LANES-1:0] survivor_margin,

  input  logic [1:0]             read_request,
  input  logic [17:0]            read_address,
  output logic [1:0]             write_request,
  output logic [13:0]            flow_pointer,

  output logic [1:0]             ring_enable,
  output logic [1:0]             ring_write,
  output logic [17:0]            ring_address,
  output logic [127:0]           ring_write_data
);

  localparam int LANE_BITS = 8 * ACS_LANES;
  localparam int HOLD_BITS = 64 - LANE_BITS;
  localparam int PART_BITS = $clog2(8 / ACS_LANES);

  logic [LANE_BITS-1:0] lane_bytes;
  logic [HOLD_BITS-1:0] hold;
  logic [63:0]          word_data;
  logic [1:0]           word;
  logic                 word_complete;
  logic                 hold_enable;
  logic                 hold_clock;

  // pack the lanes of one slot cycle
  for (genvar k = 0; k < ACS_LANES; k++) begin : lane
    assign lane_bytes[8*k +: 8] = {survivor_margin[5*k +: 5], survivor_pointer[3*k +: 3]};
  end

  assign word = survivor_cycle[PART_BITS +: 2];
  assign word_complete = &survivor_cycle[PART_BITS-1:0];
  assign word_data = {lane_bytes, hold};

  // earlier slot cycles of the word
  assign hold_enable = survivor_valid && !word_complete;

  clock_gate hold_gate (
    .clock       (clock),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge reset_n) begin
    if (!reset_n) begin
      hold <= '0;
    end else begin
      hold <= word_data[63:LANE_BITS];
    end
  end

  // ring pin registers, with writes ahead of reads
  for (genvar r = 0; r < 2; r++) begin : ring
    logic        address_enable;
    logic        address_clock;
    logic        data_clock;
    logic        pointer_clock;
    logic        flow_end;
    logic        enable_pin;
    logic        write_pin;
    logic [8:0]  address_pin;
    logic [63:0] data_pin;
    logic [6:0]  pointer;

    assign write_request[r] = survivor_valid && (survivor_slot == 1'(r)) && word_complete;
    assign flow_end = write_request[r] && (word == 2'd3);
    assign address_enable = write_request[r] || read_request[r];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        enable_pin <= 1'b0;
        write_pin <= 1'b0;
      end else begin
        enable_pin <= address_enable;
        write_pin <= write_request[r];
      end
    end

    clock_gate address_gate (
      .clock       (clock),
      .enable      (address_enable),
      .test_enable (test_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock or negedge reset_n) begin
      if (!reset_n) begin
        address_pin <= '0;
      end else if (write_request[r]) begin
        address_pin <= {pointer, word};
      end else begin
        address_pin <= read_address[9*r +: 9];
      end
    end

    clock_gate data_gate (
      .clock       (clock),
      .enable      (write_request[r]),
      .test_enable (test_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        data_pin <= '0;
      end else begin
        data_pin <= word_data;
      end
    end

    // the pointer runs on across wells
    clock_gate pointer_gate (
      .clock       (clock),
      .enable      (flow_end),
      .test_enable (test_enable),
      .gated_clock (pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge reset_n) begin
      if (!reset_n) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 7'd1;
      end
    end

    assign ring_enable[r] = enable_pin;
    assign ring_write[r] = write_pin;
    assign ring_address[9*r +: 9] = address_pin;
    assign ring_write_data[64*r +: 64] = data_pin;
    assign flow_pointer[7*r +: 7] = pointer;
  end

endmodule
