module slot_sequencer #(
  parameter int ACS_LANES = 4
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [63:0]      flow_order,
  input  logic             next_ready,
  input  logic [1:0]       next_buffer,
  input  logic [8:0]       next_last_flow,
  output logic             take,
  output logic             issue_valid,
  output logic             issue_slot,
  output logic [3:0]       issue_cycle,
  output logic             issue_first,
  output logic             issue_bank,
  output logic [1:0]       issue_buffer,
  output logic [7:0]       issue_entry,
  output logic [8:0]       issue_flow,
  output logic [1:0]       slot_busy,
  output logic [1:0][8:0]  slot_flow,
  output logic [1:0][1:0]  slot_buffer,
  output logic [1:0]       slot_last
);

  localparam int TURN = 32 / ACS_LANES;
  localparam int CYCLE_BITS = $clog2(TURN);

  logic [CYCLE_BITS:0] schedule;
  logic [CYCLE_BITS:0] schedule_next;
  (* keep *) logic     record_slot;
  logic                turn_slot;
  logic [3:0]          cycle;
  logic                turn_start;
  logic                turn_end;
  logic [2:0]          length;

  logic [1:0][8:0]     last_flow;
  logic [1:0]          slot_update;
  logic [1:0]          slot_clock;

  logic [8:0]          flow_next;
  logic [2:0]          band;
  logic [1:0]          nucleotide;

  // free-running turn counter
  assign schedule_next = schedule + 1'b1;

  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      schedule <= '0;
    end else begin
      schedule <= schedule_next;
    end
  end

  // a copy of the turn slot selects the well records
  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_slot <= 1'b0;
    end else begin
      record_slot <= schedule_next[CYCLE_BITS];
    end
  end

  assign turn_slot = schedule[CYCLE_BITS];
  assign cycle = 4'(schedule[CYCLE_BITS-1:0]);
  assign turn_start = (cycle == 4'd0);
  assign turn_end = (cycle == 4'(TURN - 1));

  // slot assignment
  assign take = turn_start & ~slot_busy[turn_slot] & next_ready;

  assign flow_next = slot_flow[record_slot] + 1'b1;

  always_comb begin
    issue_valid = slot_busy[turn_slot] | take;
    issue_slot = turn_slot;
    issue_cycle = cycle;
    issue_flow = slot_flow[record_slot];
    issue_buffer = slot_buffer[record_slot];
    if (take) begin
      issue_flow = '0;
      issue_buffer = next_buffer;
    end else if (turn_start) begin
      issue_flow = flow_next;
    end
  end

  assign issue_first = (issue_flow == 9'd0);
  assign issue_bank = issue_flow[0];

  // emission entry {band, nucleotide, length}
  assign length = 3'((ACS_LANES * int'(cycle)) >> 2);
  assign band = issue_flow[8:6];
  assign nucleotide = flow_order[2*issue_flow[4:0] +: 2];
  assign issue_entry = {band, nucleotide, length};

  // per-slot well records
  for (genvar slot = 0; slot < 2; slot++) begin : well
    logic       busy;
    logic [8:0] flow;
    logic [1:0] buffer;
    logic [8:0] last;

    assign slot_update[slot] = (turn_slot == slot) & turn_start & (slot_busy[slot] | next_ready);

    clock_gate record_gate (
      .clock       (clock),
      .enable      (slot_update[slot]),
      .test_enable (test_enable),
      .gated_clock (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot] or negedge reset_n) begin
      if (!reset_n) begin
        flow <= '0;
        buffer <= '0;
        last <= '0;
      end else if (take) begin
        flow <= '0;
        buffer <= next_buffer;
        last <= next_last_flow;
      end else begin
        flow <= flow_next;
      end
    end

    // a slot is free from the turn after its last flow
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        busy <= 1'b0;
      end else if (take && turn_slot == slot) begin
        busy <= 1'b1;
      end else if (turn_end && turn_slot == slot && slot_last[slot]) begin
        busy <= 1'b0;
      end
    end

    assign slot_busy[slot] = busy;
    assign slot_flow[slot] = flow;
    assign slot_buffer[slot] = buffer;
    assign last_flow[slot] = last;
    assign slot_last[slot] = (flow == last);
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

  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(take && slot_busy[turn_slot]));
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(issue_valid && issue_flow > last_flow[turn_slot] && !take));
`endif

endmodule
