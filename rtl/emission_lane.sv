module emission_lane #(
  parameter int ACS_LANES = 4,
  parameter int LANE = 0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [1:0]       read_buffer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       read_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             e1_valid,
  input  logic             e2_valid,
  input  logic             e3_valid,
  input  logic [63:0]      signals,
  input  logic [1:0][63:0] table_data,
  input  logic [15:0]      minimum,
  output logic [17:0]      normalized_emission
);

  localparam int HALF = LANE % 2;

  // the folded square of an 11-bit magnitude, packed into six rows
  function automatic int square_term(int column, int rank);
    int found;
    found = 0;
    if (column % 2 == 0 && column / 2 < 11) begin
      if (rank == 0) begin
        return 16 * (column / 2) + column / 2;
      end
      found = 1;
    end
    for (int low = 0; low < 11; low++) begin
      if (low < column - 1 - low && column - 1 - low < 11) begin
        if (found == rank) begin
          return 16 * low + column - 1 - low;
        end
        found++;
      end
    end
    return -1;
  endfunction

  (* keep *) logic [1:0] buffer_select;
  logic [1:0]            parameter_table;

  logic [15:0]           signal;
  logic [15:0]           level;
  logic [15:0]           scale;
  logic [16:0]           difference;
  logic [15:0]           negated;
  logic                  below;
  logic                  clip_high;
  logic                  clip_low;

  logic                  e2_clock;
  logic                  late_below;
  logic                  late_clip;
  logic [10:0]           late_difference;
  logic [10:0]           late_negated;
  logic [7:0]            weight;
  logic [7:0]            offset;
  logic [10:0]           magnitude;
  logic [5:0][21:0]      square_terms;
  logic [1:0][21:0]      square_reduced;

  logic                  e3_clock;
  logic [22:0]           square;
  logic [7:0]            late_weight;
  logic [17:0]           late_offset;
  logic [8:0][33:0]      product_terms;
  logic [1:0][33:0]      product_reduced;
  logic [17:0]           product;

  logic                  emission_clock;

  // steering copies
  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_select <= '0;
    end else begin
      buffer_select <= read_buffer;
    end
  end

  if (ACS_LANES >= 4) begin : fixed_table
    assign parameter_table = {2{1'(LANE / 2)}};
  end else begin : switched_table
    for (genvar copy = 0; copy < 2; copy++) begin : select_copy
      (* keep *) logic table_bit;

      (* keep *) always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          table_bit <= 1'b0;
        end else begin
          table_bit <= 1'((ACS_LANES * int'(read_cycle) + LANE) >> 1);
        end
      end

      assign parameter_table[copy] = table_bit;
    end
  end

  // E1: signal select, difference, saturation
  assign signal = signals[16*buffer_select +: 16];
  assign level = parameter_table[0] ? table_data[1][32*HALF+16 +: 16] : table_data[0][32*HALF+16 +: 16];
  assign scale = parameter_table[1] ? table_data[1][32*HALF +: 16] : table_data[0][32*HALF +: 16];

  // the negated difference is used only below the expected level, where it fits 16 bits
  assign difference = {signal[15], signal} - {level[15], level};
  assign negated = level - signal;
  assign below = difference[16];
  assign clip_high = |difference[15:11];
  assign clip_low = |negated[15:11];

  clock_gate e2_gate (
    .clock       (clock),
    .enable      (e1_valid),
    .test_enable (test_enable),
    .gated_clock (e2_clock)
  );

  always_ff @(posedge e2_clock or negedge reset_n) begin
    if (!reset_n) begin
      late_below <= 1'b0;
      late_clip <= 1'b0;
      late_difference <= '0;
      late_negated <= '0;
      weight <= '0;
      offset <= '0;
    end else begin
      late_below <= below;
      late_clip <= below ? clip_low : clip_high;
      late_difference <= difference[10:0];
      late_negated <= negated[10:0];
      weight <= scale[15:8];
      offset <= scale[7:0];
    end
  end

  // E2: magnitude and square
  always_comb begin
    if (late_below) begin
      magnitude = late_clip ? 11'd0 : late_negated;
    end else begin
      magnitude = late_clip ? 11'h7ff : late_difference;
    end
  end

  for (genvar row = 0; row < 6; row++) begin : square_row
    for (genvar column = 0; column < 22; column++) begin : square_bit
      localparam int TERM = square_term(column, row);

      if (TERM < 0) begin : none
        assign square_terms[row][column] = 1'b0;
      end else begin : term
        assign square_terms[row][column] = magnitude[TERM/16] & magnitude[TERM%16];
      end
    end
  end

  carry_save_tree #(
    .ROWS        (6),
    .OUTPUT_ROWS (2),
    .WIDTH       (22)
  ) square_tree (
    .rows    (square_terms),
    .reduced (square_reduced)
  );

  clock_gate e3_gate (
    .clock       (clock),
    .enable      (e2_valid),
    .test_enable (test_enable),
    .gated_clock (e3_clock)
  );

  // a difference clipped at -2048 squares to exactly 2^22, and the offset carries the normalization
  always_ff @(posedge e3_clock or negedge reset_n) begin
    if (!reset_n) begin
      square <= '0;
      late_weight <= '0;
      late_offset <= '0;
    end else begin
      square <= {late_below & late_clip, square_reduced[0] + square_reduced[1]};
      late_weight <= weight;
      late_offset <= {10'd0, offset} - {2'd0, minimum};
    end
  end

  // E3: weight product with the offset folded in above bit 16
  for (genvar row = 0; row < 8; row++) begin : product_row
    assign product_terms[row] = late_weight[row] ? 34'(square) << row : '0;
  end

  assign product_terms[8] = {late_offset, 16'd0};

  carry_save_tree #(
    .ROWS        (9),
    .OUTPUT_ROWS (2),
    .WIDTH       (34)
  ) product_tree (
    .rows    (product_terms),
    .reduced (product_reduced)
  );

  assign product = 18'((product_reduced[0] + product_reduced[1]) >> 16);

  clock_gate emission_gate (
    .clock       (clock),
    .enable      (e3_valid),
    .test_enable (test_enable),
    .gated_clock (emission_clock)
  );

  always_ff @(posedge emission_clock or negedge reset_n) begin
    if (!reset_n) begin
      normalized_emission <= '0;
    end else begin
      normalized_emission <= product;
    end
  end

endmodule
