module decoder_core #(
  parameter int ACS_LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic [191:0]           penalties,
  input  logic [63:0]            flow_order,
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic                   table_select,
  input  logic [7:0]             table_entry,
  input  logic                   table_half,
  input  logic [31:0]            table_write_data,
  output logic [31:0]            table_read_data,
  input  logic                   next_ready,
  input  logic [1:0]             next_buffer,
  input  logic [8:0]             next_last_flow,
  output logic                   take,
  output logic                   signal_read,
  output logic [1:0]             signal_buffer,
  output logic [8:0]             signal_flow,
  input  logic [63:0]            read_data,
  output logic                   survivor_valid,
  output logic                   survivor_slot,
  output logic [3:0]             survivor_cycle,
  output logic [3*ACS_LANES-1:0] survivor_pointer,
  output logic [5*ACS_LANES-1:0] survivor_margin,
  output logic                   flow_done,
  output logic                   done_slot,
  output logic [8:0]             done_flow,
  output logic                   done_last,
  output logic [1:0]             done_buffer,
  output logic [4:0]             done_state,
  output logic [4:0]             done_margin,
  output logic                   decoder_busy
);

  localparam int PINS = 1;
  localparam int READ = 2;
  localparam int E1 = 3;
  localparam int A0 = 3;
  localparam int A1 = 4;
  localparam int A2 = 5;
  localparam int A3 = 6;
  localparam int RESULT = 7;
  localparam int SURVIVOR = 8;

  logic                              issue_valid;
  logic                              issue_slot;
  logic [3:0]                        issue_cycle;
  logic                              issue_first;
  logic                              issue_bank;
  logic [1:0]                        issue_buffer;
  logic [7:0]                        issue_entry;
  logic [8:0]                        issue_flow;
  logic [1:0]                        slot_busy;
  logic [1:0][8:0]                   slot_flow;
  logic [1:0][1:0]                   slot_buffer;
  logic [1:0]                        slot_last;

  logic [SURVIVOR:PINS]              stage_valid;
  logic [SURVIVOR:PINS]              stage_slot;
  logic [SURVIVOR:PINS][3:0]         stage_cycle;
  logic [SURVIVOR:PINS]              stage_first;
  logic [SURVIVOR:PINS]              stage_bank;
  logic [READ:PINS][1:0]             stage_buffer;
  logic [SURVIVOR:PINS]              stage_clock;

  logic [1:0]                        read_slot;
  logic [1:0]                        read_bank;
  logic [3:0]                        read_first;

  logic [1:0][63:0]                  table_data;
  logic [ACS_LANES-1:0][17:0]        normalized_emission;
  logic [ACS_LANES-1:0][7:0][15:0]   predecessor_metrics;
  logic [ACS_LANES-1:0][15:0]        metric;
  logic [ACS_LANES-1:0][15:0]        registered_metric;
  logic [1:0][15:0]                  minimum;
  logic [15:0]                       lane_minimum;

  slot_sequencer #(
    .ACS_LANES (ACS_LANES)
  ) sequencer (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .flow_order     (flow_order),
    .next_ready     (next_ready),
    .next_buffer    (next_buffer),
    .next_last_flow (next_last_flow),
    .take           (take),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_cycle    (issue_cycle),
    .issue_first    (issue_first),
    .issue_bank     (issue_bank),
    .issue_buffer   (issue_buffer),
    .issue_entry    (issue_entry),
    .issue_flow     (issue_flow),
    .slot_busy      (slot_busy),
    .slot_flow      (slot_flow),
    .slot_buffer    (slot_buffer),
    .slot_last      (slot_last)
  );

  // the signal is read once per flow and stays in the buffer output for the turn
  assign signal_read = issue_valid & (issue_cycle == 4'd0);
  assign signal_buffer = issue_buffer;
  assign signal_flow = issue_flow;

  // item control, one register stage per pipeline cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SURVIVOR-1:PINS], issue_valid};
    end
  end

  for (genvar stage = PINS; stage <= SURVIVOR; stage++) begin : control
    logic       enable;
    logic       slot;
    logic [3:0] cycle;
    logic       first;
    logic       bank;
    logic       held_slot;
    logic [3:0] held_cycle;
    logic       held_first;
    logic       held_bank;

    if (stage == PINS) begin : from_issue
      assign enable = issue_valid;
      assign slot = issue_slot;
      assign cycle = issue_cycle;
      assign first = issue_first;
      assign bank = issue_bank;
    end else begin : from_stage
      assign enable = stage_valid[stage-1];
      assign slot = stage_slot[stage-1];
      assign cycle = stage_cycle[stage-1];
      assign first = stage_first[stage-1];
      assign bank = stage_bank[stage-1];
    end

    clock_gate gate (
      .clock       (clock),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clock (stage_clock[stage])
    );

    always_ff @(posedge stage_clock[stage] or negedge reset_n) begin
      if (!reset_n) begin
        held_slot <= 1'b0;
        held_cycle <= '0;
        held_first <= 1'b0;
        held_bank <= 1'b0;
      end else begin
        held_slot <= slot;
        held_cycle <= cycle;
        held_first <= first;
        held_bank <= bank;
      end
    end

    assign stage_slot[stage] = held_slot;
    assign stage_cycle[stage] = held_cycle;
    assign stage_first[stage] = held_first;
    assign stage_bank[stage] = held_bank;

    if (stage <= READ) begin : buffer_field
      logic [1:0] buffer;

      always_ff @(posedge stage_clock[stage] or negedge reset_n) begin
        if (!reset_n) begin
          buffer <= '0;
        end else if (stage == PINS) begin
          buffer <= issue_buffer;
        end else begin
          buffer <= stage_buffer[PINS];
        end
      end

      assign stage_buffer[stage] = buffer;
    end
  end

  // read select copies for the metric store, taken in the read cycle because the store
  // registers them once more for A0. every copy has its own block with a keep
  // attribute, since synthesis merges registers with equal inputs
  for (genvar copy = 0; copy < 2; copy++) begin : read_copy
    (* keep *) logic slot_bit;
    (* keep *) logic bank_bit;

    (* keep *) always_ff @(posedge stage_clock[READ] or negedge reset_n) begin
      if (!reset_n) begin
        slot_bit <= 1'b0;
      end else begin
        slot_bit <= stage_slot[PINS];
      end
    end

    (* keep *) always_ff @(posedge stage_clock[READ] or negedge reset_n) begin
      if (!reset_n) begin
        bank_bit <= 1'b0;
      end else begin
        bank_bit <= ~stage_bank[PINS];
      end
    end

    assign read_slot[copy] = slot_bit;
    assign read_bank[copy] = bank_bit;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : first_copy
    (* keep *) logic first_bit;

    (* keep *) always_ff @(posedge stage_clock[READ] or negedge reset_n) begin
      if (!reset_n) begin
        first_bit <= 1'b0;
      end else begin
        first_bit <= stage_first[PINS];
      end
    end

    assign read_first[copy] = first_bit;
  end

  emission_tables tables (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_entry      (table_entry),
    .table_half       (table_half),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .table_data       (table_data)
  );

  metric_store #(
    .ACS_LANES (ACS_LANES)
  ) store (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .read_slot           (read_slot),
    .read_bank           (read_bank),
    .read_cycle          (stage_cycle[READ]),
    .read_first          (read_first),
    .write_valid         (stage_valid[A2]),
    .write_slot          (stage_slot[A2]),
    .write_bank          (stage_bank[A2]),
    .write_cycle         (stage_cycle[A2]),
    .write_metrics       (metric),
    .predecessor_metrics (predecessor_metrics)
  );

  // normalization select for E2, flow 0 is normalized by 0
  for (genvar copy = 0; copy < 2; copy++) begin : minimum_select
    (* keep *) logic slot_bit;
    (* keep *) logic first_bit;

    (* keep *) always_ff @(posedge stage_clock[A1] or negedge reset_n) begin
      if (!reset_n) begin
        slot_bit <= 1'b0;
        first_bit <= 1'b0;
      end else begin
        slot_bit <= stage_slot[E1];
        first_bit <= stage_first[E1];
      end
    end

    assign lane_minimum[8*copy +: 8] = first_bit ? 8'd0 : slot_bit ? minimum[1][8*copy +: 8] : minimum[0][8*copy +: 8];
  end

  for (genvar lane = 0; lane < ACS_LANES; lane++) begin : lane_pair
    emission_lane #(
      .ACS_LANES (ACS_LANES),
      .LANE      (lane)
    ) emission_unit (
      .clock               (clock),
      .reset_n             (reset_n),
      .test_enable         (test_enable),
      .read_buffer         (stage_buffer[READ]),
      .read_cycle          (stage_cycle[READ]),
      .e1_valid            (stage_valid[E1]),
      .e2_valid            (stage_valid[A1]),
      .e3_valid            (stage_valid[A2]),
      .signals             (read_data),
      .table_data          (table_data),
      .minimum             (lane_minimum),
      .normalized_emission (normalized_emission[lane])
    );

    acs_lane #(
      .ACS_LANES (ACS_LANES),
      .LANE      (lane)
    ) acs_unit (
      .clock               (clock),
      .reset_n             (reset_n),
      .test_enable         (test_enable),
      .next_cycle          (stage_cycle[READ]),
      .a0_valid            (stage_valid[A0]),
      .a1_valid            (stage_valid[A1]),
      .a2_valid            (stage_valid[A2]),
      .a3_valid            (stage_valid[A3]),
      .output_valid        (stage_valid[RESULT]),
      .penalties           (penalties),
      .predecessor_metrics (predecessor_metrics[lane]),
      .normalized_emission (normalized_emission[lane]),
      .metric              (metric[lane]),
      .registered_metric   (registered_metric[lane]),
      .pointer             (survivor_pointer[3*lane +: 3]),
      .margin              (survivor_margin[5*lane +: 5])
    );
  end

  flow_minimum #(
    .ACS_LANES (ACS_LANES)
  ) minimum_unit (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .valid       (stage_valid[RESULT]),
    .slot        (stage_slot[RESULT]),
    .cycle       (stage_cycle[RESULT]),
    .metrics     (registered_metric),
    .slot_flow   (slot_flow),
    .slot_last   (slot_last),
    .slot_buffer (slot_buffer),
    .minimum     (minimum),
    .flow_done   (flow_done),
    .done_slot   (done_slot),
    .done_flow   (done_flow),
    .done_last   (done_last),
    .done_buffer (done_buffer),
    .done_state  (done_state),
    .done_margin (done_margin)
  );

  assign survivor_valid = stage_valid[SURVIVOR];
  assign survivor_slot = stage_slot[SURVIVOR];
  assign survivor_cycle = stage_cycle[SURVIVOR];

  assign decoder_busy = (|slot_busy) | (|stage_valid);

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

  // schedule checks
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(stage_valid[A0] && !stage_first[A0] && stage_valid[A3] && stage_slot[A0] == stage_slot[A3] && stage_bank[A0] != stage_bank[A3]));
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(stage_valid[RESULT] && stage_cycle[RESULT] == 4'(32 / ACS_LANES - 1) && stage_valid[A1] && stage_slot[A1] == stage_slot[RESULT]));
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(stage_valid[RESULT] && stage_cycle[RESULT] == 4'(32 / ACS_LANES - 1) && issue_slot == stage_slot[RESULT]));
  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(flow_done && !survivor_valid));
`endif

endmodule
