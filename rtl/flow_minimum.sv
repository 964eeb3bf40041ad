module flow_minimum #(
  parameter int ACS_LANES = 4
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       test_enable,
  input  logic                       valid,
  input  logic                       slot,
  input  logic [3:0]                 cycle,
  input  logic [ACS_LANES-1:0][15:0] metrics,
  input  logic [1:0][8:0]            slot_flow,
  input  logic [1:0]                 slot_last,
  input  logic [1:0][1:0]            slot_buffer,
  output logic [1:0][15:0]           minimum,
  output logic                       flow_done,
  output logic                       done_slot,
  output logic [8:0]                 done_flow,
  output logic                       done_last,
  output logic [1:0]                 done_buffer,
  output logic [4:0]                 done_state,
  output logic [4:0]                 done_margin
);

  localparam int TURN = 32 / ACS_LANES;

  function automatic logic [4:0] clamp(logic [15:0] value);
    return (value[15:5] != '0) ? 5'd31 : value[4:0];
  endfunction

  logic [ACS_LANES-1:0]  winner;
  logic [ACS_LANES-1:0]  lane_below_best;
  logic [ACS_LANES-1:0]  lane_below_other;
  logic [15:0]           value;
  logic [4:0]            state;
  logic                  first_group;
  logic                  last_group;
  logic                  same_length;
  logic                  below_best;
  logic                  below_other;

  logic [15:0]           best;
  logic [4:0]            best_state;
  logic [15:0]           other;
  logic [15:0]           next_best;
  logic [4:0]            next_state;
  logic [15:0]           next_other;
  logic [4:0]            next_margin;

  logic                  running_clock;
  logic                  done_clock;
  logic                  finish;

  // group minimum, the lowest lane wins a tie
  always_comb begin
    for (int lane = 0; lane < ACS_LANES; lane++) begin
      winner[lane] = 1'b1;
      for (int rival = 0; rival < ACS_LANES; rival++) begin
        if (rival < lane && metrics[rival] <= metrics[lane]) begin
          winner[lane] = 1'b0;
        end
        if (rival > lane && metrics[rival] < metrics[lane]) begin
          winner[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    value = '0;
    state = 5'(ACS_LANES * cycle);
    for (int lane = 0; lane < ACS_LANES; lane++) begin
      if (winner[lane]) begin
        value = value | metrics[lane];
        state = state | 5'(lane);
      end
    end
  end

  assign first_group = (cycle == 4'd0);
  assign last_group = (cycle == 4'(TURN - 1));
  assign same_length = (ACS_LANES < 4) && (best_state[4:2] == state[4:2]);

  // the compares against the running values run beside the group compare
  for (genvar lane = 0; lane < ACS_LANES; lane++) begin : running_compare
    assign lane_below_best[lane] = metrics[lane] < best;
    assign lane_below_other[lane] = metrics[lane] < other;
  end

  assign below_best = |(winner & lane_below_best);
  assign below_other = |(winner & lane_below_other);

  // running minimum, its state and the best of the other lengths
  always_comb begin
    next_best = best;
    next_state = best_state;
    next_other = other;
    if (first_group) begin
      next_best = value;
      next_state = state;
      next_other = 16'hffff;
    end else if (below_best) begin
      next_best = value;
      next_state = state;
      if (!same_length) begin
        next_other = best;
      end
    end else if (!same_length && below_other) begin
      next_other = value;
    end
  end

  // end margin from differences formed beside the compares
  always_comb begin
    if (below_best) begin
      next_margin = same_length ? clamp(other - value) : clamp(best - value);
    end else if (!same_length && below_other) begin
      next_margin = clamp(value - best);
    end else begin
      next_margin = clamp(other - best);
    end
  end

  clock_gate running_gate (
    .clock       (clock),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clock (running_clock)
  );

  always_ff @(posedge running_clock or negedge reset_n) begin
    if (!reset_n) begin
      best <= '0;
      best_state <= '0;
      other <= '0;
    end else begin
      best <= next_best;
      best_state <= next_state;
      other <= next_other;
    end
  end

  // per-slot minimum for the next flow
  assign finish = valid & last_group;

  for (genvar index = 0; index < 2; index++) begin : slot_minimum
    logic        minimum_clock;
    logic [15:0] held;

    clock_gate minimum_gate (
      .clock       (clock),
      .enable      (finish & (slot == index)),
      .test_enable (test_enable),
      .gated_clock (minimum_clock)
    );

    always_ff @(posedge minimum_clock or negedge reset_n) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= next_best;
      end
    end

  end

  assign minimum = {slot_minimum[1].held, slot_minimum[0].held};

  // flow results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flow_done <= 1'b0;
    end else begin
      flow_done <= finish;
    end
  end

  clock_gate done_gate (
    .clock       (clock),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clock (done_clock)
  );

  always_ff @(posedge done_clock or negedge reset_n) begin
    if (!reset_n) begin
      done_slot <= 1'b0;
      done_flow <= '0;
      done_last <= 1'b0;
      done_buffer <= '0;
      done_state <= '0;
      done_margin <= '0;
    end else begin
      done_slot <= slot;
      done_flow <= slot_flow[slot];
      done_last <= slot_last[slot];
      done_buffer <= slot_buffer[slot];
      done_state <= next_state;
      done_margin <= next_margin;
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

  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !valid || (winner & (winner - 1'b1)) == '0);
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !valid || winner != '0);
`endif

endmodule
