`timescale 1ns/1ps

module reg_master (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  longint      cycle,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  localparam int LATENCY_MIN = 4;
  localparam int LATENCY_MAX = 16;
  localparam int TIMEOUT = 2000;

  logic ack_sampled = 1'b0;
  logic [31:0] rdata_sampled = '0;
  logic err_sampled = 1'b0;
  logic outstanding = 1'b0;
  realtime last_ack_time = -1.0;
  realtime ack_seen_time = -1.0;
  realtime core_release_time = 0.0;
  int core_resets = 0;
  int cfg_resets = 0;
  int cfg_cycle = 0;
  int cfg_release_cycle = -1000;

  int accesses = 0;
  int latency_low = 1000;
  int latency_high = 0;
  int last_latency = 0;
  int recovery_high = 0;
  realtime request_time = 0.0;
  int errors = 0;

  // a request raised from the sixth cycle after the last reg_ack must be acknowledged in its 8th
  // cycle while core_clk runs at a nominal period, 8.47 ns or the 7.5 ns of release 2.0. the 9th
  // and 10th are for a synchronizer that resolves late, which simulation never models
  localparam int SETTLED_GAP = 6;
  localparam int SETTLED_LATENCY = 8;
  localparam real CORE_PERIOD = 8.47;
  localparam real GRADE_PERIOD = 7.5;
  real core_period = CORE_PERIOD;
  int ack_cycle = -1000;
  int settled_accesses = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
  end

  always @(negedge clock) begin
    if (reg_ack) begin
      ack_cycle = cfg_cycle;
    end
  end

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge clock) begin
    cfg_cycle++;
  end

  always @(negedge core_reset_n) begin
    core_resets++;
  end

  always @(posedge core_reset_n) begin
    core_release_time = $realtime;
  end

  always @(negedge reset_n) begin
    cfg_resets++;
  end

  always @(posedge reset_n) begin
    cfg_release_cycle = cfg_cycle;
  end

  // the acknowledge needs two cfg_clk edges to cross after the core leaves reset
  always @(negedge clock) begin
    if (reg_ack) begin
      if (!reset_n) begin
        $display("BENCH FAIL cycle %0d: reg_ack high during cfg reset", cycle);
        errors++;
      end
      if (ack_sampled) begin
        $display("BENCH FAIL cycle %0d: reg_ack high for two cfg_clk cycles", cycle);
        errors++;
      end
      if (!outstanding) begin
        $display("BENCH FAIL cycle %0d: reg_ack with no request outstanding", cycle);
        errors++;
      end
      if (!core_reset_n || $realtime - core_release_time < 30.0) begin
        $display("BENCH FAIL cycle %0d: reg_ack while the core is in reset", cycle);
        errors++;
      end
    end
    if (reg_ack) begin
      ack_seen_time = $realtime;
    end
    ack_sampled <= reg_ack;
    rdata_sampled <= reg_rdata;
    err_sampled <= reg_err;
  end

  // inputs change 1 ns after the cfg_clk edge, because verilator runs a non-blocking assignment in
  // a task called from an initial block as a blocking one, which would race the port's flops.
  // a request cut by a cfg reset is abandoned, as a requester reset with the port would drop it.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic immediate, output logic [31:0] read_data, output logic error,
                        output logic abandoned);
    int latency;
    string kind;
    int core_resets_at_start;
    int cfg_resets_at_start;
    logic bounded;
    logic settled;
    int gap;

    kind = write ? "write" : "read";
    abandoned = 1'b0;
    read_data = '0;
    error = 1'b0;
    if (!immediate && last_ack_time != $realtime) begin
      @(posedge clock);
      while (!reset_n) begin
        @(posedge clock);
      end
      #1;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    outstanding = 1'b1;
    request_time = $realtime;
    core_resets_at_start = core_resets;
    cfg_resets_at_start = cfg_resets;
    bounded = !immediate && core_reset_n && reset_n && cfg_cycle - cfg_release_cycle > 24 && $realtime - core_release_time > 200.0;
    latency = 0;
    gap = cfg_cycle - ack_cycle;
    settled = bounded && gap >= SETTLED_GAP
              && ((core_period > 0.99 * CORE_PERIOD && core_period < 1.01 * CORE_PERIOD)
                  || (core_period > 0.99 * GRADE_PERIOD && core_period < 1.01 * GRADE_PERIOD));

    forever begin
      @(posedge clock or negedge reset_n);
      if (!reset_n) begin
        reg_req = 1'b0;
        outstanding = 1'b0;
        abandoned = 1'b1;
        return;
      end
      latency++;
      if (ack_sampled || latency > TIMEOUT) begin
        break;
      end
    end

    read_data = rdata_sampled;
    error = err_sampled;
    #1;
    reg_req = 1'b0;
    outstanding = 1'b0;
    last_ack_time = $realtime;
    if (latency > TIMEOUT) begin
      $display("BENCH FAIL cycle %0d: no reg_ack for %s of %03h after %0d cfg_clk cycles",
               cycle, kind, address, latency);
      errors++;
      return;
    end
    last_latency = latency;
    accesses++;
    if (!bounded && latency > recovery_high) begin
      recovery_high = latency;
    end
    if (bounded && core_resets == core_resets_at_start && cfg_resets == cfg_resets_at_start) begin
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      if (latency < LATENCY_MIN || latency > LATENCY_MAX) begin
        $display("BENCH FAIL cycle %0d: %s of %03h acknowledged after %0d cfg_clk cycles, outside %0d to %0d",
                 cycle, kind, address, latency, LATENCY_MIN, LATENCY_MAX);
        errors++;
      end
      if (settled) begin
        settled_accesses++;
        if (latency != SETTLED_LATENCY) begin
          $display("BENCH FAIL cycle %0d: %s of %03h raised %0d cfg_clk cycles after the last reg_ack acknowledged in cycle %0d, not %0d",
                   cycle, kind, address, gap, latency, SETTLED_LATENCY);
          errors++;
        end
      end
    end
  endtask

endmodule
