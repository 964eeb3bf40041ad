`timescale 1ns/1ps

// internal rules of the RTL, bound into the modules that hold their signals. signoff refuses a
// bind in the bench, so this file is compiled beside the bench files. a netlist has none of these
// modules, so the checks act in RTL runs only

module idle_terms_check (
  input logic clock,
  input logic reset_n,
  input logic decoder_busy,
  input logic buffers_busy
);

  // the reset synchronizer starts unknown, so every check waits for the first reset
  bit reset_seen = 1'b0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  decoder_with_buffer: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
    decoder_busy |-> buffers_busy)
    else $error("decoder busy with no buffer busy");

endmodule

module decoder_check (
  input logic             clock,
  input logic             reset_n,
  input logic             first_result,
  input logic [3:0][15:0] metric,
  input logic             lanes_take,
  input logic             port_takes,
  input logic             port_select,
  input logic [1:0]       captured
);

  // every flow 0 candidate from phase class 0 is a penalty, so these metrics stay within the
  // largest penalty plus the largest emission
  localparam logic [15:0] FIRST_LIMIT = 16'd4095 + 16'd16575;

  bit reset_seen = 1'b0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  first_metrics: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
    first_result |-> metric[0] <= FIRST_LIMIT && metric[1] <= FIRST_LIMIT && metric[3] <= FIRST_LIMIT)
    else $error("flow 0 metric above %0d: %0d %0d %0d", FIRST_LIMIT, metric[0], metric[1], metric[3]);

  lane_table_fresh: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
    lanes_take |-> $past(captured) == 2'b11)
    else $error("emission lanes take table data that was not captured in the cycle before");

  port_table_fresh: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
    port_takes |-> $past(captured[port_select]))
    else $error("register port takes table %0d data that was not captured in the cycle before", port_select);

endmodule

module traceback_check (
  input logic       clock,
  input logic       reset_n,
  input logic       read_request,
  input logic       stepping,
  input logic [8:0] flow,
  input logic       call_valid,
  input logic       call_ready,
  input logic       call_last
);

  bit reset_seen = 1'b0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the first read of a job fetches the record of its own flow, each step the record one flow back
  no_flow_zero_record: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
    read_request |-> flow > 9'(stepping))
    else $error("traceback reads the record of flow 0");

  held_call_not_last: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
    !call_ready && !call_valid |-> !call_last)
    else $error("the last call of a well stands in the call register while the hold is full");

endmodule

bind config_regs idle_terms_check idle_terms (
  .clock        (clock),
  .reset_n      (reset_n),
  .decoder_busy (decoder_busy),
  .buffers_busy (buffers_busy)
);

// the port's capture strobe is in config_regs, beside decoder_core, and is reached upward
bind decoder_core decoder_check decoder_rules (
  .clock        (clock),
  .reset_n      (reset_n),
  .first_result (stage_valid[A3] && stage_first[A3]),
  .metric       (metric),
  .lanes_take   (stage_valid[E1]),
  .port_takes   (config_regs.table_capture),
  .port_select  (tables.select_copy[0].select_bit),
  .captured     ({tables.emission_table[1].sram.read_pending, tables.emission_table[0].sram.read_pending})
);

bind traceback_engine traceback_check traceback_rules (
  .clock        (clock),
  .reset_n      (reset_n),
  .read_request (read_request),
  .stepping     (phase == DATA),
  .flow         (flow),
  .call_valid   (call_valid),
  .call_ready   (call_ready),
  .call_last    (call_last)
);
