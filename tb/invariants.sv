`timescale 1ns/1ps

// rules of the decoder that reach into the emission tables and config_regs, bound into
// decoder_core. signoff refuses a bind in the bench, so this file is compiled beside the bench
// files. a netlist has no decoder_core module, so the checks act in RTL runs only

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
