module metric_store #(
  parameter int ACS_LANES = 4
) (
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              test_enable,
  input  logic [1:0]                        read_slot,
  input  logic [1:0]                        read_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                        read_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                        read_first,
  input  logic                              write_valid,
  input  logic                              write_slot,
  input  logic                              write_bank,
  input  logic [3:0]                        write_cycle,
  input  logic [ACS_LANES-1:0][15:0]        write_metrics,
  output logic [ACS_LANES-1:0][7:0][15:0]   predecessor_metrics
);

  localparam int TURN = 32 / ACS_LANES;
  localparam int STATE_COPIES = (ACS_LANES >= 4) ? 2 : 4;

  function automatic int predecessor_phase(int predecessor, int length, int phase);
    if (predecessor == length) begin
      return (phase + 1) & 3;
    end else if (predecessor == ((length + 1) & 7)) begin
      return (phase + 3) & 3;
    end
    return phase;
  endfunction

  wire [1:0][1:0][31:0][15:0]  metrics;
  logic [3:0]                  bank_select;
  logic [TURN-1:0]             group_select;
  (* keep *) logic [31:0][15:0] read_metrics;

  // write steering for A3
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_select <= '0;
      group_select <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        bank_select[index] <= write_valid & ({write_slot, write_bank} == 2'(index));
      end
      for (int group = 0; group < TURN; group++) begin
        group_select[group] <= (write_cycle == 4'(group));
      end
    end
  end

  // store, one gate per slot, bank and group of lanes
  for (genvar slot = 0; slot < 2; slot++) begin : slot_bank
    for (genvar bank = 0; bank < 2; bank++) begin : bank_group
      for (genvar group = 0; group < TURN; group++) begin : group_gate
        logic                       group_clock;
        logic [ACS_LANES-1:0][15:0] entries;

        clock_gate gate (
          .clock       (clock),
          .enable      (bank_select[2*slot+bank] & group_select[group]),
          .test_enable (test_enable),
          .gated_clock (group_clock)
        );

        always_ff @(posedge group_clock or negedge reset_n) begin
          if (!reset_n) begin
            entries <= '0;
          end else begin
            entries <= write_metrics;
          end
        end

        assign metrics[slot][bank][ACS_LANES*group +: ACS_LANES] = entries;
      end
    end
  end

  // read select, one copy per state and two flow 0 flags of eight loads each
  for (genvar state = 0; state < 32; state++) begin : read_copy
    (* keep *) logic       slot_bit;
    (* keep *) logic       bank_bit;
    (* keep *) logic [1:0] first_bits;
    logic [15:0]           entry;

    (* keep *) always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        slot_bit <= 1'b0;
        bank_bit <= 1'b0;
      end else begin
        slot_bit <= read_slot[state/16];
        bank_bit <= read_bank[state/16];
      end
    end

    for (genvar copy = 0; copy < 2; copy++) begin : first_copy
      (* keep *) always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          first_bits[copy] <= 1'b0;
        end else begin
          first_bits[copy] <= read_first[state/8];
        end
      end
    end

    assign entry = slot_bit ? (bank_bit ? metrics[1][1][state] : metrics[1][0][state]) : (bank_bit ? metrics[0][1][state] : metrics[0][0][state]);

    // flow 0 reads the initial pattern, 0 in phase class 0 and 65535 elsewhere
    for (genvar half = 0; half < 2; half++) begin : initial_pattern
      if (state % 4 == 0) begin : start_class
        assign read_metrics[state][8*half +: 8] = first_bits[half] ? 8'h00 : entry[8*half +: 8];
      end else begin : other_class
        assign read_metrics[state][8*half +: 8] = first_bits[half] ? 8'hff : entry[8*half +: 8];
      end
    end
  end

  // predecessor select per lane, with copies of the lane state for groups of predecessors
  for (genvar lane = 0; lane < ACS_LANES; lane++) begin : lane_select
    logic [STATE_COPIES-1:0][2:0] length;
    logic [STATE_COPIES-1:0][1:0] phase;

    for (genvar copy = 0; copy < STATE_COPIES; copy++) begin : state_copy
      (* keep *) logic [2:0] length_bits;

      (* keep *) always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          length_bits <= '0;
        end else begin
          length_bits <= 3'((ACS_LANES * int'(read_cycle) + lane) >> 2);
        end
      end

      assign length[copy] = length_bits;

      if (ACS_LANES >= 4) begin : fixed_phase
        assign phase[copy] = 2'(lane);
      end else begin : switched_phase
        (* keep *) logic phase_high;

        (* keep *) always_ff @(posedge clock or negedge reset_n) begin
          if (!reset_n) begin
            phase_high <= 1'b0;
          end else begin
            phase_high <= 1'((ACS_LANES * int'(read_cycle) + lane) >> 1);
          end
        end

        assign phase[copy] = {phase_high, 1'(lane % 2)};
      end
    end

    always_comb begin
      for (int predecessor = 0; predecessor < 8; predecessor++) begin
        predecessor_metrics[lane][predecessor] = '0;
        for (int class_index = 0; class_index < 4; class_index++) begin
          if (predecessor_phase(predecessor, int'(length[predecessor*STATE_COPIES/8]), int'(phase[predecessor*STATE_COPIES/8])) == class_index) begin
            predecessor_metrics[lane][predecessor] = read_metrics[4*predecessor+class_index];
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the reset synchronizer starts from an unknown value, so reset_n can read high before
  // bank_select has ever been reset. the check waits for the first reset. scan shift, and
  // the capture cycles after it, leave every register arbitrary, so the check also rests
  // from scan_en until the next reset
  bit reset_seen = 1'b0;
  bit shifted = 1'b0;
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
      shifted <= 1'b0;
    end else if (test_enable) begin
      shifted <= 1'b1;
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted) (bank_select & (bank_select - 4'd1)) == 4'd0);
`endif

endmodule
