module acs_lane #(
  parameter int ACS_LANES = 4,
  parameter int LANE = 0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]      next_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            a0_valid,
  input  logic            a1_valid,
  input  logic            a2_valid,
  input  logic            a3_valid,
  input  logic            output_valid,
  input  logic [191:0]    penalties,
  input  logic [7:0][15:0] predecessor_metrics,
  input  logic [17:0]     normalized_emission,
  output logic [15:0]     metric,
  output logic [15:0]     registered_metric,
  output logic [2:0]      pointer,
  output logic [4:0]      margin
);

  function automatic int penalty_index(int predecessor, int length, int phase);
    if (predecessor == length) begin
      return 8 + phase;
    end else if (predecessor == ((length + 1) & 7)) begin
      return 12 + phase;
    end
    return predecessor;
  endfunction

  logic [2:0][2:0]       length;
  logic [2:0][1:0]       phase;
  logic [7:0][11:0]      penalty;
  logic [7:0][16:0]      sum;
  logic [3:0][17:0]      pair_difference;

  logic                  a1_clock;
  logic [7:0][16:0]      candidate;
  logic [1:0][3:0]       pair_upper;
  logic [3:0][16:0]      pair_best;
  logic [3:0][16:0]      pair_second;

  logic                  a2_clock;
  logic [1:0][16:0]      quad_best;
  logic [1:0][16:0]      quad_second;
  logic [1:0][1:0]       quad_pointer;
  logic [1:0][16:0]      level_best;
  logic [1:0][16:0]      level_second;
  logic [1:0][1:0]       level_pointer;
  logic [16:0]           final_best;
  logic [16:0]           final_second;
  logic [2:0]            final_pointer;
  logic [16:0]           spread;
  logic [4:0]            final_margin;

  logic                  a3_clock;
  logic [16:0]           best;
  logic [2:0]            best_pointer;
  logic [4:0]            best_margin;
  logic [17:0]           total;

  logic                  output_clock;
  logic [2:0]            early_pointer;
  logic [4:0]            early_margin;
  logic                  survivor_clock;

  // steering copies of the lane state, one per three predecessors
  for (genvar copy = 0; copy < 3; copy++) begin : state_copy
    (* keep *) logic [2:0] length_bits;

    (* keep *) always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        length_bits <= '0;
      end else begin
        length_bits <= 3'((ACS_LANES * int'(next_cycle) + LANE) >> 2);
      end
    end

    assign length[copy] = length_bits;

    if (ACS_LANES >= 4) begin : fixed_phase
      assign phase[copy] = 2'(LANE);
    end else begin : switched_phase
      (* keep *) logic phase_high;

      (* keep *) always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          phase_high <= 1'b0;
        end else begin
          phase_high <= 1'((ACS_LANES * int'(next_cycle) + LANE) >> 1);
        end
      end

      assign phase[copy] = {phase_high, 1'(LANE % 2)};
    end
  end

  // A0: penalty add, first compare level decided
  always_comb begin
    for (int predecessor = 0; predecessor < 8; predecessor++) begin
      penalty[predecessor] = '0;
      for (int index = 0; index < 16; index++) begin
        if (penalty_index(predecessor, int'(length[predecessor/3]), int'(phase[predecessor/3])) == index) begin
          penalty[predecessor] = penalties[12*index +: 12];
        end
      end
    end
  end

  for (genvar predecessor = 0; predecessor < 8; predecessor++) begin : add
    assign sum[predecessor] = {1'b0, predecessor_metrics[predecessor]} + {5'd0, penalty[predecessor]};
  end

  // the pair compare works on the four addends so that it runs beside the adds
  for (genvar pair = 0; pair < 4; pair++) begin : compare_pair
    assign pair_difference[pair] = 18'(predecessor_metrics[2*pair+1]) + 18'(penalty[2*pair+1]) - 18'(predecessor_metrics[2*pair]) - 18'(penalty[2*pair]);
  end

  clock_gate a1_gate (
    .clock       (clock),
    .enable      (a0_valid),
    .test_enable (test_enable),
    .gated_clock (a1_clock)
  );

  always_ff @(posedge a1_clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate <= '0;
    end else begin
      candidate <= sum;
    end
  end

  // each pair decision steers 35 loads, so it is registered twice, once for the best
  // and once for the runner-up
  for (genvar copy = 0; copy < 2; copy++) begin : decision_copy
    (* keep *) logic [3:0] upper_bits;

    (* keep *) always_ff @(posedge a1_clock or negedge reset_n) begin
      if (!reset_n) begin
        upper_bits <= '0;
      end else begin
        for (int pair = 0; pair < 4; pair++) begin
          upper_bits[pair] <= pair_difference[pair][17];
        end
      end
    end

    assign pair_upper[copy] = upper_bits;
  end

  // A1: pair select, second compare level with runner-up
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_best[pair] = pair_upper[0][pair] ? candidate[2*pair+1] : candidate[2*pair];
      pair_second[pair] = pair_upper[1][pair] ? candidate[2*pair] : candidate[2*pair+1];
    end

    for (int quad = 0; quad < 2; quad++) begin
      if (pair_best[2*quad+1] < pair_best[2*quad]) begin
        level_best[quad] = pair_best[2*quad+1];
        level_pointer[quad] = {1'b1, pair_upper[0][2*quad+1]};
        level_second[quad] = (pair_best[2*quad] < pair_second[2*quad+1]) ? pair_best[2*quad] : pair_second[2*quad+1];
      end else begin
        level_best[quad] = pair_best[2*quad];
        level_pointer[quad] = {1'b0, pair_upper[0][2*quad]};
        level_second[quad] = (pair_best[2*quad+1] < pair_second[2*quad]) ? pair_best[2*quad+1] : pair_second[2*quad];
      end
    end
  end

  clock_gate a2_gate (
    .clock       (clock),
    .enable      (a1_valid),
    .test_enable (test_enable),
    .gated_clock (a2_clock)
  );

  always_ff @(posedge a2_clock or negedge reset_n) begin
    if (!reset_n) begin
      quad_best <= '0;
      quad_second <= '0;
      quad_pointer <= '0;
    end else begin
      quad_best <= level_best;
      quad_second <= level_second;
      quad_pointer <= level_pointer;
    end
  end

  // A2: third compare level with runner-up, margin
  always_comb begin
    if (quad_best[1] < quad_best[0]) begin
      final_best = quad_best[1];
      final_pointer = {1'b1, quad_pointer[1]};
      final_second = (quad_best[0] < quad_second[1]) ? quad_best[0] : quad_second[1];
    end else begin
      final_best = quad_best[0];
      final_pointer = {1'b0, quad_pointer[0]};
      final_second = (quad_best[1] < quad_second[0]) ? quad_best[1] : quad_second[0];
    end
  end

  assign spread = final_second - final_best;
  assign final_margin = (spread[16:5] != '0) ? 5'd31 : spread[4:0];

  clock_gate a3_gate (
    .clock       (clock),
    .enable      (a2_valid),
    .test_enable (test_enable),
    .gated_clock (a3_clock)
  );

  always_ff @(posedge a3_clock or negedge reset_n) begin
    if (!reset_n) begin
      best <= '0;
      best_pointer <= '0;
      best_margin <= '0;
    end else begin
      best <= final_best;
      best_pointer <= final_pointer;
      best_margin <= final_margin;
    end
  end

  // A3: add the normalized emission, saturate
  assign total = {1'b0, best} + normalized_emission;
  assign metric = (total[17:16] != 2'd0) ? 16'hffff : total[15:0];

  clock_gate output_gate (
    .clock       (clock),
    .enable      (a3_valid),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      registered_metric <= '0;
      early_pointer <= '0;
      early_margin <= '0;
    end else begin
      registered_metric <= metric;
      early_pointer <= best_pointer;
      early_margin <= best_margin;
    end
  end

  // survivor bytes wait one cycle for the flow minimum
  clock_gate survivor_gate (
    .clock       (clock),
    .enable      (output_valid),
    .test_enable (test_enable),
    .gated_clock (survivor_clock)
  );

  always_ff @(posedge survivor_clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
      margin <= '0;
    end else begin
      pointer <= early_pointer;
      margin <= early_margin;
    end
  end

`ifndef SYNTHESIS
  // scan shift, and the capture cycles after it, leave every register arbitrary, so the
  // checks rest from scan_en until the next reset
  bit shifted = 1'b0;
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shifted <= 1'b0;
    end else if (test_enable) begin
      shifted <= 1'b1;
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !a3_valid || !total[17]);
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !a2_valid || final_second >= final_best);
`endif

endmodule
