`timescale 1ns/1ps

module basecaller_tb;

  localparam string CASES = "tests/cases/";
  localparam int REPORTED = 10;
  localparam longint STALL_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int ACS_LANES = 4;
  localparam int CFG_RECOVERY_MIN = 20;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] INFO = 12'h002;
  localparam logic [11:0] WELL_COUNT = 12'h003;
  localparam logic [11:0] PENALTY = 12'h010;
  localparam logic [11:0] FLOW_ORDER = 12'h020;
  localparam logic [11:0] PHRED = 12'h040;
  localparam logic [11:0] TABLE_0 = 12'h400;
  localparam logic [11:0] TABLE_1 = 12'h600;

  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] OVERFLOW = 32'h2;
  localparam logic [31:0] PARTIAL = 32'h4;

  // the patched design of release 1.2 is built with REVISION=1
`ifdef REVISION
  localparam int REVISION = `REVISION;
`else
  localparam int REVISION = 0;
`endif
  localparam logic [31:0] INFO_VALUE = {24'h0, 4'(REVISION), 4'(ACS_LANES)};

  string test = "workload";
  real period_ns = 8.47;
  real half_period = 4.235;
  int seed = 0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  longint cycle = 0;

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic [7:0]  scan_out;

  basecaller dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  axis_source source (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .cycle   (cycle),
    .tdata   (s_axis_tdata),
    .tvalid  (s_axis_tvalid),
    .tlast   (s_axis_tlast),
    .tready  (s_axis_tready)
  );

  axis_sink sink (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .cycle   (cycle),
    .tdata   (m_axis_tdata),
    .tvalid  (m_axis_tvalid),
    .tlast   (m_axis_tlast),
    .tready  (m_axis_tready)
  );

  reg_master master (
    .clock        (cfg_clk),
    .reset_n      (cfg_rst_n),
    .core_reset_n (core_rst_n),
    .cycle        (cycle),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err)
  );

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    half_period = period_ns / 2.0;
    forever begin
      #(half_period) core_clk = ~core_clk;
    end
  end

  // cfg_clk starts 1 ps off the 5 ps grid of the core_clk edges, so that neither its edges
  // nor an input changed 1 ns after one ever meet a core_clk edge. verilator loses a clock
  // edge when a process resumed from a delay in the same time step then waits on that clock
  initial begin
    #3.301;
    forever begin
      #10.0 cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // failures and watchdog
  int errors = 0;
  int progress_mark = 0;
  longint progress_cycle = 0;

  function automatic int total_errors();
    return errors + source.errors + sink.errors + master.errors;
  endfunction

  task automatic fail(input string message);
    if (total_errors() < REPORTED) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  always @(posedge core_clk) begin
    int mark;
    mark = source.accepted + sink.received + master.accesses;
    if (mark != progress_mark) begin
      progress_mark = mark;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d, source %0d of %0d beats, sink %0d of %0d beats, %0d register accesses",
               test, cycle, source.index, source.count, sink.index, sink.count, master.accesses);
      $finish;
    end
    if (total_errors() >= REPORTED) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, total_errors());
      $finish;
    end
  end

  // s_axis must stay closed from the acknowledge of a CONTROL write that clears ENABLE
  logic enable_known_off = 1'b1;

  always @(negedge core_clk) begin
    if (core_rst_n && enable_known_off && s_axis_tready) begin
      fail("s_axis_tready high while CONTROL.ENABLE is 0");
    end
  end

  // register shadow
  logic [31:0] shadow [4096];
  logic        shadow_known [4096];

  function automatic logic configurable(input logic [11:0] address);
    return (address >= PENALTY && address < PENALTY + 16) ||
           (address >= FLOW_ORDER && address < FLOW_ORDER + 32) ||
           (address >= PHRED && address < PHRED + 32) ||
           (address >= TABLE_0 && address < TABLE_0 + 12'h400);
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address >= PENALTY && address < PENALTY + 16) return 32'h0000_0fff;
    if (address >= FLOW_ORDER && address < FLOW_ORDER + 32) return 32'h0000_0003;
    if (address >= PHRED && address < PHRED + 32) return 32'h0000_003f;
    if (address >= TABLE_0 && address < TABLE_0 + 12'h400) return 32'hffff_ffff;
    return 32'h0;
  endfunction

  // emission tables are undefined after a core reset, every other field reads zero
  task automatic shadow_reset();
    for (int address = 0; address < 4096; address++) begin
      shadow[address] = '0;
      shadow_known[address] = configurable(12'(address)) && address < TABLE_0;
    end
  endtask

  // register access
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic abandoned;
    if (write && address == CONTROL && data[0]) begin
      enable_known_off = 1'b0;
    end
    master.access(write, address, data, 1'b0, read_data, error, abandoned);
    if (abandoned) begin
      fail($sformatf("access to %03h abandoned", address));
    end
    if (write && read_data !== 32'h0) begin
      fail($sformatf("write of %03h returned reg_rdata %08h", address, read_data));
    end
    if (!write && error && read_data !== 32'h0) begin
      fail($sformatf("refused read of %03h returned reg_rdata %08h", address, read_data));
    end
    if (write && !error && configurable(address)) begin
      shadow[address] = data & field_mask(address);
      shadow_known[address] = 1'b1;
    end
    if (write && address == CONTROL && !data[0]) begin
      enable_known_off = 1'b1;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic refused = 1'b0);
    logic [31:0] read_data;
    logic error;
    reg_access(1'b1, address, data, read_data, error);
    if (error !== refused) begin
      fail($sformatf("write %03h = %08h gave reg_err %b, expected %b", address, data, error, refused));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, input logic [31:0] want, input logic refused = 1'b0);
    logic [31:0] read_data;
    logic error;
    reg_access(1'b0, address, 32'h0, read_data, error);
    if (error !== refused || read_data !== want) begin
      fail($sformatf("read %03h gave %08h reg_err %b, expected %08h reg_err %b",
                     address, read_data, error, want, refused));
    end
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    reg_access(1'b0, address, 32'h0, value, error);
    if (error) begin
      fail($sformatf("read %03h refused", address));
    end
  endtask

  task automatic reg_read_shadow(input logic [11:0] address);
    if (!shadow_known[address]) begin
      fail($sformatf("bench reads %03h before writing it", address));
    end
    reg_read(address, shadow[address]);
  endtask

  task automatic check_shadow(input logic [11:0] first, input logic [11:0] last);
    for (int address = int'(first); address <= int'(last); address++) begin
      if (shadow_known[address]) begin
        reg_read(12'(address), shadow[address]);
      end
    end
  endtask

  task automatic set_enable(input logic on);
    reg_write(CONTROL, {31'h0, on});
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      reg_read_value(STATUS, value);
      if (value[0]) begin
        return;
      end
      repeat (20) @(posedge core_clk);
    end
    fail("STATUS.IDLE never set");
  endtask

  // configuration files
  logic [47:0] config_file [4096];
  int config_count = 0;

  task automatic read_config(input string name);
    for (int n = 0; n < 4096; n++) begin
      config_file[n] = {4'he, 44'h0};
    end
    $readmemh({CASES, name, ".cfg"}, config_file);
    config_count = 0;
    while (config_count < 4095 && config_file[config_count][47:44] == 4'h1) begin
      config_count++;
    end
    if (config_file[config_count][47:44] != 4'hf) begin
      fail($sformatf("%s.cfg is missing or truncated", name));
    end
  endtask

  task automatic load_config(input string name);
    read_config(name);
    for (int n = 0; n < config_count; n++) begin
      reg_write(config_file[n][43:32], config_file[n][31:0]);
    end
  endtask

  task automatic verify_config(input string name);
    read_config(name);
    for (int n = 0; n < config_count; n++) begin
      reg_read(config_file[n][43:32], config_file[n][31:0] & field_mask(config_file[n][43:32]));
    end
  endtask

  // streams
  task automatic stream(input string name);
    source.append({CASES, name, ".in"});
    sink.append({CASES, name, ".out"});
  endtask

  task automatic wait_streams();
    while (!(source.done() && sink.done())) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_source(input int beats);
    while (source.accepted < beats) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sink(input int beats);
    while (sink.received < beats) begin
      @(posedge core_clk);
    end
  endtask

  // resets
  realtime core_reset_time = 0.0;

  task automatic start_run();
    shadow_reset();
    repeat (3) @(posedge cfg_clk);
    #1 cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    $display("RUN %s, seed %0d, core_clk period %0.3f ns", test, seed, period_ns);
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    core_reset_time = $realtime;
    enable_known_off = 1'b1;
    shadow_reset();
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  endtask

  // stream and sink models go down with the core, and the next traffic is loaded while it is held
  task automatic cut_traffic(input string next, input int cycles);
    assert_core_reset();
    source.flush();
    sink.flush();
    if (next != "") begin
      stream(next);
    end
    release_core_reset(cycles);
  endtask

  task automatic cfg_reset_pulse();
    #1 cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #1 cfg_rst_n = 1'b1;
  endtask

  // results
  task automatic report_figure(input string name);
    longint flows;
    longint window;
    int last;
    last = sink.wells - 1;
    flows = 0;
    for (int well = 2; well <= last; well++) begin
      flows += 2 * sink.well_beats[well];
    end
    window = sink.tlast_cycle[last] - sink.tlast_cycle[1];
    if (last < 2 || window <= 0) begin
      fail("too few wells for the figure window");
      return;
    end
    $display("FIGURE %s %0.2f", name, 1000.0 * real'(flows) / real'(window));
  endtask

  task automatic finish_run(input logic [31:0] status);
    wait_streams();
    repeat (300) @(posedge core_clk);
    reg_read(STATUS, status);
    $display("INFO %0d core_clk cycles, %0d beats in, %0d beats out, %0d register accesses, latency %0d to %0d cfg_clk cycles, up to %0d after a reset",
             cycle, source.accepted, sink.received, master.accesses, master.latency_low, master.latency_high, master.recovery_high);
    $display("INFO %0d held output bursts", sink.bursts);
    $display("INFO %0d accesses raised once the port was ready", master.settled_accesses);
    if (total_errors() != 0) begin
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // for a well that entered an empty block, with a sink that is always ready
  task automatic check_latency(input int well);
    longint latency;
    int flows;
    flows = 2 * sink.well_beats[well];
    latency = sink.first_cycle[well] - source.tlast_cycle[well];
    $display("INFO well %0d of %0d flows: %0d cycles from last input beat to first output beat", well, flows, latency);
    if (latency >= 16 * flows + 1500) begin
      fail($sformatf("well %0d of %0d flows took %0d cycles to its first beat, bound %0d",
                     well, flows, latency, 16 * flows + 1500));
    end
  endtask

  // runs

  task automatic run_workload();
    load_config("realistic");
    set_enable(1'b1);
    stream("workload");
    wait_streams();
    check_latency(0);
    report_figure("decisions_per_kcycle");
    finish_run(IDLE);
  endtask

  task automatic run_mixed_lengths();
    load_config("realistic");
    set_enable(1'b1);
    stream("mixed_lengths");
    wait_streams();
    report_figure("mixed_decisions_per_kcycle");
    finish_run(IDLE);
  endtask

  task automatic run_length_sweep();
    load_config("sweep");
    set_enable(1'b1);
    stream("length_sweep");
    finish_run(IDLE);
  endtask

  // each group waits for an empty block, and its first well is held to the latency bound
  task automatic run_traceback_jobs();
    int timed [16];
    int timed_count;
    timed_count = 0;
    load_config("realistic");
    set_enable(1'b1);
    stream("traceback_jobs");
    while (!source.done()) begin
      if (source.paused) begin
        while (sink.wells < source.wells) begin
          @(posedge core_clk);
        end
        wait_idle();
        timed[timed_count] = source.wells;
        timed_count++;
        source.resume();
      end
      @(posedge core_clk);
    end
    wait_streams();
    for (int n = 0; n < timed_count; n++) begin
      check_latency(timed[n]);
    end
    finish_run(IDLE);
  endtask

  task automatic run_ties_and_limits();
    load_config("realistic_low");
    set_enable(1'b1);
    stream("ties_1");
    wait_streams();
    set_enable(1'b0);
    wait_idle();
    load_config("tie_equal");
    set_enable(1'b1);
    stream("ties_2");
    wait_streams();
    set_enable(1'b0);
    wait_idle();
    load_config("tie_zero");
    set_enable(1'b1);
    stream("ties_3");
    finish_run(IDLE);
  endtask

  task automatic run_random_backpressure();
    load_config("random_low");
    source.gap_percent = 35;
    source.long_gap_chance = 20;
    sink.stall_percent = 30;
    sink.long_stall_chance = 20;
    set_enable(1'b1);
    stream("random_backpressure");
    for (int toggle = 1; toggle <= 4; toggle++) begin
      wait_source(source.count * toggle / 5);
      set_enable(1'b0);
      repeat (100 + 150 * toggle) @(posedge core_clk);
      set_enable(1'b1);
    end
    finish_run(IDLE);
  endtask

  task automatic refused_accesses();
    reg_write(PENALTY + 2, 32'h0000_0123, 1'b1);
    reg_read(PENALTY + 2, 32'h0, 1'b1);
    reg_write(FLOW_ORDER + 5, 32'h2, 1'b1);
    reg_read(FLOW_ORDER + 5, 32'h0, 1'b1);
    reg_write(PHRED + 31, 32'h1, 1'b1);
    reg_read(PHRED + 31, 32'h0, 1'b1);
    reg_write(TABLE_0 + 9, 32'h1234_5678, 1'b1);
    reg_read(TABLE_0 + 9, 32'h0, 1'b1);
    reg_read(TABLE_1 + 12'h07f, 32'h0, 1'b1);
    reg_read(INFO, INFO_VALUE);
  endtask

  task automatic table_halves(input logic [11:0] address);
    logic [31:0] low;
    logic [31:0] high;
    low = shadow[address];
    high = shadow[address + 1];
    reg_write(address, 32'h5a5a_a5a5);
    reg_read_shadow(address + 1);
    reg_read_shadow(address);
    reg_write(address + 1, 32'h0f0f_f0f0);
    reg_read_shadow(address);
    reg_read_shadow(address + 1);
    reg_write(address, low);
    reg_write(address + 1, high);
    reg_read_shadow(address);
    reg_read_shadow(address + 1);
  endtask

  task automatic settled_reads();
    int first_count;
    first_count = master.settled_accesses;
    for (int wait_cycles = 4; wait_cycles < 20; wait_cycles++) begin
      repeat (wait_cycles) @(posedge cfg_clk);
      reg_read(INFO, INFO_VALUE);
    end
    if (master.settled_accesses - first_count != 16) begin
      fail($sformatf("%0d of 16 reads were raised once the port was ready", master.settled_accesses - first_count));
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [10] = '{12'h003, 12'h004, 12'h00f, 12'h060, 12'h0ff, 12'h100, 12'h3ff, 12'h800, 12'ha01, 12'hfff};

    reg_read(CONTROL, 32'h0);
    reg_read(STATUS, IDLE);
    reg_read(INFO, INFO_VALUE);
    check_shadow(PENALTY, PHRED + 31);

    reg_write(INFO, 32'h0000_0007, 1'b1);
    reg_read(INFO, INFO_VALUE);
    foreach (unmapped[n]) begin
      if (REVISION >= 1 && unmapped[n] == WELL_COUNT) begin
        reg_read(WELL_COUNT, 32'h0);
        reg_write(WELL_COUNT, 32'hffff_ffff, 1'b1);
        continue;
      end
      reg_read(unmapped[n], 32'h0, 1'b1);
      reg_write(unmapped[n], 32'hffff_ffff, 1'b1);
    end

    load_config("realistic_low");
    verify_config("realistic_low");

    // unlisted bits
    reg_write(PENALTY + 3, 32'hffff_f000 | shadow[PENALTY + 3]);
    reg_read_shadow(PENALTY + 3);
    reg_write(FLOW_ORDER + 7, 32'hffff_fffc | shadow[FLOW_ORDER + 7]);
    reg_read_shadow(FLOW_ORDER + 7);
    reg_write(PHRED + 9, 32'hffff_ffc0 | shadow[PHRED + 9]);
    reg_read_shadow(PHRED + 9);
    reg_write(CONTROL, 32'hffff_fffe);
    reg_read(CONTROL, 32'h0);
    reg_write(STATUS, 32'hffff_fffd);
    reg_read(STATUS, IDLE);

    table_halves(TABLE_0 + 2 * 37);
    table_halves(TABLE_1 + 2 * 50);

    // requests raised 6 to 21 cycles after the last reg_ack, each acknowledged in its 8th cycle
    settled_reads();

    // enabled and idle
    reg_write(CONTROL, 32'hffff_ffff);
    reg_read(CONTROL, 32'h1);
    refused_accesses();
    reg_read(STATUS, IDLE);

    // a well in the block, enabled and then disabled
    stream("registers_1");
    while (!source.done()) begin
      @(posedge core_clk);
    end
    refused_accesses();
    set_enable(1'b0);
    reg_read(STATUS, 32'h0);
    refused_accesses();
    wait_idle();
    reg_read(STATUS, IDLE);
    check_shadow(PENALTY, PHRED + 31);
    reg_read_shadow(TABLE_0 + 9);
    reg_read_shadow(TABLE_1 + 12'h07f);

    set_enable(1'b1);
    stream("registers_2");
    finish_run(IDLE);
  endtask

  task automatic run_overflow_and_disable();
    logic [31:0] value;
    load_config("realistic");
    set_enable(1'b1);
    stream("overflow_1");

    // 128 beats ending in TLAST, then 129 beats closed at the 128th
    while (!source.paused) begin
      @(posedge core_clk);
    end
    repeat (10) @(posedge core_clk);
    reg_read_value(STATUS, value);
    if (value[1]) begin
      fail($sformatf("STATUS %08h with OVERFLOW after a 128-beat well that ends in TLAST", value));
    end
    source.resume();
    wait_source(4 + 128 + 2 + 128);
    repeat (10) @(posedge core_clk);
    reg_read_value(STATUS, value);
    if (!value[1]) begin
      fail($sformatf("STATUS %08h without OVERFLOW after 128 beats without TLAST", value));
    end
    wait_streams();
    wait_idle();
    reg_read(STATUS, IDLE | OVERFLOW);
    reg_write(STATUS, 32'hffff_fffd);
    reg_read(STATUS, IDLE | OVERFLOW);
    reg_write(STATUS, OVERFLOW);
    reg_read(STATUS, IDLE);

    // disabled after 40 of 128 beats, new penalties, then the rest
    stream("overflow_2");
    while (!source.paused) begin
      @(posedge core_clk);
    end
    set_enable(1'b0);
    wait_idle();
    reg_read(STATUS, IDLE | PARTIAL);
    reg_read_shadow(TABLE_0 + 2 * 17);
    load_config("penalties_b");
    verify_config("penalties_b");
    set_enable(1'b1);
    source.resume();
    wait_streams();
    wait_idle();
    finish_run(IDLE);
  endtask

  // short core resets in penalty-write traffic, timed from the request of the fourth write, from
  // its acknowledge, or as a pin pulse between two core_clk edges after its request has fallen.
  // a write acknowledged before the reset is cleared by it, and every later one must hold its value.
  typedef enum {FROM_REQUEST, FROM_ACK, PULSE_AFTER_ACK} reset_timing_t;

  task automatic short_core_reset(input int trial, input reset_timing_t timing = FROM_REQUEST);
    logic [31:0] written [8];
    realtime acknowledged [8];
    realtime reset_time;
    int step;
    step = 0;
    reset_time = 0.0;
    fork
      begin
        for (int n = 0; n < 8; n++) begin
          logic [31:0] read_data;
          logic error;
          logic abandoned;
          step = n;
          written[n] = 32'((trial * 37 + n * 11 + 1) & 12'hfff);
          master.access(1'b1, PENALTY + 12'(n), written[n], 1'b0, read_data, error, abandoned);
          acknowledged[n] = master.ack_seen_time;
          if (error || read_data !== 32'h0) begin
            fail($sformatf("penalty write %0d of trial %0d gave reg_err %b reg_rdata %08h", n, trial, error, read_data));
          end
        end
        step = 8;
      end
      begin
        while (step != 3 || !master.outstanding) begin
          @(posedge core_clk);
        end
        case (timing)
          FROM_REQUEST: begin
            repeat (2 * trial) @(posedge core_clk);
          end
          FROM_ACK: begin
            @(negedge cfg_clk iff reg_ack);
            repeat (trial) @(posedge core_clk);
          end
          PULSE_AFTER_ACK: begin
            @(negedge cfg_clk iff reg_ack);
            @(posedge cfg_clk);
            repeat (trial) @(posedge core_clk);
          end
        endcase
        #1 core_rst_n = 1'b0;
        reset_time = $realtime;
        if (timing == PULSE_AFTER_ACK) begin
          #2 core_rst_n = 1'b1;
        end else begin
          repeat (1 + trial % 2) @(posedge core_clk);
          #1 core_rst_n = 1'b1;
        end
      end
    join
    shadow_reset();
    for (int n = 0; n < 8; n++) begin
      if (acknowledged[n] > reset_time) begin
        shadow[PENALTY + n] = written[n];
      end
    end
    check_shadow(PENALTY, PENALTY + 15);
  endtask

  // core resets in the traceback jobs of two 128-flow wells, each followed by a STATUS read raised
  // as the reset ends. counted from the last beat, 1500 and 2000 cycles fall in the block and final
  // job of the first well, 1650 and 2150 in those of the second, all before the first call leaves
  task automatic cut_tracebacks();
    int delays [4] = '{1500, 1650, 2000, 2150};
    logic [31:0] read_data;
    logic error;
    logic abandoned;
    int accepted;
    foreach (delays[n]) begin
      accepted = source.accepted;
      source.append({CASES, "core_reset_4.in"});
      wait_source(accepted + 64);
      repeat (delays[n]) @(posedge core_clk);
      cut_traffic("", 6);
      master.access(1'b0, STATUS, 32'h0, 1'b1, read_data, error, abandoned);
      if (read_data !== IDLE || error) begin
        fail($sformatf("STATUS %08h reg_err %b after a core reset %0d cycles after the last beat, expected %08h",
                       read_data, error, delays[n], IDLE));
      end
      set_enable(1'b1);
    end
    set_enable(1'b0);
    load_config("realistic_low");
    set_enable(1'b1);
    stream("core_reset_4");
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    logic error;
    logic abandoned;
    logic [11:0] address;

    load_config("realistic_low");
    set_enable(1'b1);
    stream("core_reset_1");
    wait_source(1 + 8 + 16 + 128);
    repeat (10) @(posedge core_clk);
    reg_read_value(STATUS, read_data);
    if (!read_data[1]) begin
      fail($sformatf("STATUS %08h without OVERFLOW after 128 beats without TLAST", read_data));
    end

    // cut in mid-traffic, then a request and a beat in the first cycle after
    wait_sink(2 + 16 + 16);
    if (source.done()) begin
      fail("input ended before the core reset");
    end
    cut_traffic("core_reset_2", 6);
    master.access(1'b0, STATUS, 32'h0, 1'b1, read_data, error, abandoned);
    if (read_data !== IDLE || error) begin
      fail($sformatf("first STATUS after core reset %08h reg_err %b, expected %08h", read_data, error, IDLE));
    end
    reg_read(CONTROL, 32'h0);
    reg_read(INFO, INFO_VALUE);
    check_shadow(PENALTY, PHRED + 31);

    for (int trial = 0; trial < 12; trial++) begin
      short_core_reset(trial);
    end
    for (int trial = 0; trial < 6; trial++) begin
      short_core_reset(trial, FROM_ACK);
    end

    // in test mode the core reset acts from its pin, so a pulse can fall between two edges
    test_mode = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      short_core_reset(trial, PULSE_AFTER_ACK);
    end
    test_mode = 1'b0;

    load_config("realistic_low");
    set_enable(1'b1);

    // refused table write cut by a core reset
    wait_sink(6 + 30);
    address = TABLE_0 + 2 * 12'h52 + 1;
    fork
      master.access(1'b1, address, 32'hdead_beef, 1'b0, read_data, error, abandoned);
      begin
        wait (master.outstanding);
        repeat (2) @(posedge cfg_clk);
        cut_traffic("core_reset_3", 8);
      end
    join
    if (master.ack_seen_time < core_reset_time) begin
      if (!error) begin
        fail("table write acknowledged before the reset was not refused");
      end
    end else begin
      if (error || read_data !== 32'h0) begin
        fail($sformatf("table write cut by core reset gave reg_err %b reg_rdata %08h, expected a write performed after the reset",
                       error, read_data));
      end
      shadow[address] = 32'hdead_beef;
      shadow_known[address] = 1'b1;
      reg_read_shadow(address);
    end

    load_config("realistic_low");
    set_enable(1'b1);
    wait_streams();
    cut_tracebacks();
    finish_run(IDLE);
  endtask

  // one-cycle cfg reset after `offset` cycles of a request, then a request at the instant it ends
  task automatic cut_request(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input int offset, input logic [11:0] next_address);
    logic [31:0] read_data;
    logic error;
    logic abandoned;
    logic [31:0] want;
    logic [31:0] written;
    logic either;
    string kind;
    kind = write ? "write" : "read";
    if (!write && configurable(address) && !shadow_known[address]) begin
      fail($sformatf("bench reads %03h before writing it", address));
    end
    fork
      master.access(write, address, data, 1'b0, read_data, error, abandoned);
      begin
        wait (master.outstanding);
        repeat (offset) @(posedge cfg_clk);
        cfg_reset_pulse();
      end
    join
    written = data & field_mask(address);
    if (!abandoned && (error || (!write && configurable(address) && read_data !== shadow[address]))) begin
      fail($sformatf("access to %03h completed before the cfg reset with %08h reg_err %b", address, read_data, error));
    end
    if (write && !abandoned) begin
      shadow[address] = written;
    end
    either = write && abandoned && next_address == address;

    master.access(1'b0, next_address, 32'h0, 1'b1, read_data, error, abandoned);
    if (master.last_latency < CFG_RECOVERY_MIN) begin
      fail($sformatf("read %03h raised as a cfg reset ended acknowledged after %0d cfg_clk cycles, before %0d",
                     next_address, master.last_latency, CFG_RECOVERY_MIN));
    end
    if (next_address == INFO) begin
      want = INFO_VALUE;
    end else if (next_address == CONTROL) begin
      want = {31'h0, ~enable_known_off};
    end else begin
      want = shadow[next_address];
    end
    if (either && read_data === written) begin
      want = written;
      shadow[address] = written;
    end
    if (error || read_data !== want) begin
      fail($sformatf("read %03h after a cfg reset cut the %s of %03h at cfg cycle %0d gave %08h reg_err %b, expected %08h",
                     next_address, kind, address, offset, read_data, error, want));
    end
  endtask

  task automatic run_cfg_reset();
    int typical;
    logic [31:0] original;

    load_config("realistic_low");
    reg_read_shadow(PENALTY + 1);
    typical = master.last_latency;

    // emission-table read, the longest access, kept to the entries the configuration wrote
    for (int offset = 0; offset <= typical + 4; offset++) begin
      cut_request(1'b0, TABLE_1 + 12'((offset * 58 + offset % 2) & 12'h07f), 32'h0, offset, PENALTY + 12'(offset % 16));
    end

    // write cut, which the core may or may not have performed
    original = shadow[PENALTY + 5];
    for (int offset = 0; offset <= typical + 4; offset++) begin
      cut_request(1'b1, PENALTY + 5, 32'h0000_0abc, offset, PENALTY + 5);
      reg_write(PENALTY + 5, original);
    end
    check_shadow(PENALTY, PHRED + 31);

    // short accesses during traffic, which a cfg reset must not disturb
    set_enable(1'b1);
    stream("cfg_reset");
    for (int offset = 0; offset <= typical + 4; offset++) begin
      repeat (500) @(posedge core_clk);
      cut_request(1'b0, offset % 2 ? CONTROL : STATUS, 32'h0, offset, offset % 2 ? INFO : CONTROL);
    end
    finish_run(IDLE);
  endtask

  // well counts of release 1.2

  localparam real CFG_PERIOD = 20.0;
  localparam real EDGE_CLEARANCE = 2.0;
  localparam int PORT_READY_CYCLES = 6;
  localparam int SAMPLING_EDGE = 5;
  localparam int COMPLETED_DELAY = 1;
  localparam int TRUNCATED_DELAY = 2;
  localparam int TIMED_LATENCY = 8;
  localparam int SINK_HELD = 1000000;

  logic        completed_sampled = 1'b0;
  logic        beat_in_sampled = 1'b0;
  logic        last_in_sampled = 1'b0;
  logic [15:0] seen_completed = '0;
  logic [15:0] seen_truncated = '0;
  logic [8:0]  seen_rule = '0;
  logic [1:0]  completion_delay = '0;
  logic [1:0]  truncation_delay = '0;
  realtime     completed_time = 0.0;
  realtime     truncated_time = 0.0;
  realtime     core_edge_time = 0.0;

  // 128-beat rule over accepted s_axis beats, as {closed by the rule, dropping, beats of the well}
  function automatic logic [8:0] after_beat(input logic [8:0] rule, input logic last);
    if (rule[7]) begin
      return {1'b0, !last, 7'd0};
    end
    if (last) begin
      return '0;
    end
    if (rule[6:0] == 7'd127) begin
      return {2'b11, 7'd0};
    end
    return {2'b00, rule[6:0] + 7'd1};
  endfunction

  always @(negedge core_clk) begin
    completed_sampled <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    beat_in_sampled <= s_axis_tvalid && s_axis_tready;
    last_in_sampled <= s_axis_tlast;
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  // counts as the pins show them, delayed from the TLAST transfer and from the 128th beat
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_completed = '0;
      seen_truncated = '0;
      seen_rule = '0;
      completion_delay = '0;
      truncation_delay = '0;
    end else begin
      if (completion_delay[COMPLETED_DELAY - 1]) begin
        seen_completed++;
        completed_time = $realtime;
      end
      if (truncation_delay[TRUNCATED_DELAY - 1]) begin
        seen_truncated++;
        truncated_time = $realtime;
      end
      completion_delay = {completion_delay[0], completed_sampled};
      truncation_delay = {truncation_delay[0], 1'b0};
      if (beat_in_sampled) begin
        seen_rule = after_beat(seen_rule, last_in_sampled);
        truncation_delay[0] = seen_rule[8];
      end
    end
  end

  function automatic logic [31:0] seen_counts();
    return {seen_truncated, seen_completed};
  endfunction

  function automatic logic counts_between(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high);
    return value[15:0] >= low[15:0] && value[15:0] <= high[15:0] &&
           value[31:16] >= low[31:16] && value[31:16] <= high[31:16];
  endfunction

  // totals of the loaded case files
  task automatic case_counts(output logic [31:0] counts);
    logic [8:0] rule;
    counts = '0;
    rule = '0;
    for (int n = 0; n < sink.count; n++) begin
      counts[15:0] += 16'(sink.expected[n][32]);
    end
    for (int n = 0; n < source.count; n++) begin
      rule = after_beat(rule, source.beats[n][64]);
      counts[31:16] += 16'(rule[8]);
    end
  endtask

  // a read at an unknown edge must lie between the counts at its request and at its answer
  task automatic read_counts_between(output logic [31:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    low = seen_counts();
    reg_access(1'b0, WELL_COUNT, 32'h0, value, error);
    high = seen_counts();
    if (error || !counts_between(value, low, high)) begin
      fail($sformatf("WELL_COUNT read %08h reg_err %b, expected %08h to %08h", value, error, low, high));
    end
  endtask

  task automatic reads_until_pause();
    logic [31:0] value;
    while (!source.paused) begin
      read_counts_between(value);
      repeat (150) @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
  endtask

  // sink held with the TLAST beat of a well waiting on m_axis
  task automatic hold_at_well_end();
    sink.stall_left = SINK_HELD;
    repeat (2) @(posedge core_clk);
    forever begin
      @(negedge core_clk);
      if (sink.done()) begin
        fail("no well left to hold at the sink");
        return;
      end
      if (m_axis_tvalid && sink.expected[sink.index][32]) begin
        return;
      end
      if (m_axis_tvalid) begin
        @(posedge core_clk);
        #1 sink.stall_left = 0;
        @(posedge core_clk);
        #1 sink.stall_left = SINK_HELD;
        @(posedge core_clk);
      end
    end
  endtask

  // a read samples WELL_COUNT at the fifth core_clk edge after the cfg_clk edge that takes its
  // request. that cfg_clk edge is chosen 2 ns clear of core_clk edges, so the synchronizer
  // cannot resolve late, and the change is placed at the sampling edge or at the one before
  task automatic timed_count_read(input logic truncating, input logic at_sampling);
    realtime edge_times [SAMPLING_EDGE + 1];
    realtime change_time;
    real since_edge;
    int change_edge;
    int transfer_edge;
    logic [31:0] want;
    logic [31:0] read_data;
    logic error;
    logic abandoned;
    string count_name;
    string placement;

    count_name = truncating ? "TRUNCATED" : "COMPLETED";
    placement = "its sampling edge";
    if (!at_sampling) begin
      placement = "the edge before its sampling edge";
    end
    change_edge = at_sampling ? SAMPLING_EDGE : SAMPLING_EDGE - 1;
    transfer_edge = change_edge - (truncating ? TRUNCATED_DELAY : COMPLETED_DELAY);
    want = '0;

    repeat (PORT_READY_CYCLES) @(posedge cfg_clk);
    do begin
      @(posedge cfg_clk);
      since_edge = $realtime + CFG_PERIOD - core_edge_time;
      while (since_edge >= period_ns) begin
        since_edge -= period_ns;
      end
    end while (since_edge < EDGE_CLEARANCE || since_edge > period_ns - EDGE_CLEARANCE);
    #1;

    fork
      master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, read_data, error, abandoned);
      begin
        @(posedge cfg_clk);
        edge_times[0] = $realtime;
        for (int edge_index = 0; edge_index <= SAMPLING_EDGE; edge_index++) begin
          if (edge_index > 0) begin
            @(posedge core_clk);
            edge_times[edge_index] = $realtime;
            #1;
          end
          if (edge_index == transfer_edge - 2) begin
            if (truncating) begin
              source.resume();
            end else begin
              sink.stall_left = 0;
            end
          end
          if (!truncating && edge_index == transfer_edge - 1) begin
            sink.stall_left = SINK_HELD;
          end
          if (edge_index == SAMPLING_EDGE - 1) begin
            @(negedge core_clk);
            want = seen_counts();
          end
        end
      end
    join

    change_time = truncating ? truncated_time : completed_time;
    if (change_time != edge_times[change_edge]) begin
      fail($sformatf("%s change not placed at edge %0d after the request was taken", count_name, change_edge));
    end else if (abandoned || master.last_latency != TIMED_LATENCY) begin
      fail($sformatf("timed WELL_COUNT read acknowledged after %0d cfg_clk cycles, expected %0d",
                     master.last_latency, TIMED_LATENCY));
    end else if (error || read_data !== want) begin
      fail($sformatf("WELL_COUNT read with %s changing at %s gave %08h reg_err %b, expected %08h",
                     count_name, placement, read_data, error, want));
    end else begin
      $display("INFO WELL_COUNT %08h with %s changing at %s, now %08h",
               read_data, count_name, placement, seen_counts());
    end
  endtask

  // one-cycle cfg reset cutting a read, then a read raised as it ends
  task automatic cut_count_read(input int offset);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] read_data;
    logic error;
    logic abandoned;
    low = seen_counts();
    fork
      master.access(1'b0, WELL_COUNT, 32'h0, 1'b0, read_data, error, abandoned);
      begin
        wait (master.outstanding);
        repeat (offset) @(posedge cfg_clk);
        cfg_reset_pulse();
      end
    join
    high = seen_counts();
    if (!abandoned && (error || !counts_between(read_data, low, high))) begin
      fail($sformatf("WELL_COUNT read before a cfg reset gave %08h reg_err %b, expected %08h to %08h",
                     read_data, error, low, high));
    end

    low = seen_counts();
    master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, read_data, error, abandoned);
    high = seen_counts();
    if (master.last_latency < CFG_RECOVERY_MIN) begin
      fail($sformatf("WELL_COUNT read raised as a cfg reset ended acknowledged after %0d cfg_clk cycles, before %0d",
                     master.last_latency, CFG_RECOVERY_MIN));
    end
    if (abandoned || error || !counts_between(read_data, low, high)) begin
      fail($sformatf("WELL_COUNT read after a cfg reset cut a read at cfg cycle %0d gave %08h reg_err %b, expected %08h to %08h",
                     offset, read_data, error, low, high));
    end
  endtask

  task automatic run_well_count();
    logic [31:0] value;
    logic [31:0] want;
    logic error;
    logic abandoned;

    if (REVISION != 1) begin
      fail("run well_count needs the bench built with REVISION=1");
      finish_run(IDLE);
    end

    reg_read(INFO, INFO_VALUE);
    reg_read(WELL_COUNT, 32'h0);
    reg_write(WELL_COUNT, 32'h0001_0001, 1'b1);
    reg_read(WELL_COUNT, 32'h0);

    // both counts moving, then a core reset in mid-traffic and a read in the first cycle after it
    load_config("realistic_low");
    set_enable(1'b1);
    stream("well_count_1");
    while (source.accepted < 1 + 8 + 16 + 130 + 25 || sink.wells < 2) begin
      read_counts_between(value);
      repeat (100) @(posedge core_clk);
    end
    read_counts_between(value);
    if (seen_completed < 2 || seen_truncated != 1 || source.done()) begin
      fail($sformatf("counts %08h and %0d of %0d beats before the core reset, expected 2 or more wells, one truncated",
                     seen_counts(), source.accepted, source.count));
    end
    cut_traffic("", 6);
    master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, value, error, abandoned);
    if (abandoned || error || value !== 32'h0) begin
      fail($sformatf("first WELL_COUNT after a core reset %08h reg_err %b, expected 0", value, error));
    end
    reg_read(STATUS, IDLE);
    reg_read(INFO, INFO_VALUE);

    // workload, with the two changes placed at and before the sampling edge of a read
    load_config("realistic");
    set_enable(1'b1);
    stream("well_count_2");
    reads_until_pause();
    timed_count_read(1'b1, 1'b1);
    reads_until_pause();
    timed_count_read(1'b1, 1'b0);
    hold_at_well_end();
    timed_count_read(1'b0, 1'b1);
    hold_at_well_end();
    timed_count_read(1'b0, 1'b0);
    sink.stall_left = 0;

    // cfg resets in mid-traffic
    for (int offset = 0; offset <= 12; offset += 4) begin
      repeat (300) @(posedge core_clk);
      cut_count_read(offset);
    end

    while (!(source.done() && sink.done())) begin
      read_counts_between(value);
      repeat (200) @(posedge core_clk);
    end
    wait_idle();
    case_counts(want);
    if (seen_counts() !== want) begin
      fail($sformatf("pins gave counts %08h, the case files %08h", seen_counts(), want));
    end
    reg_read(WELL_COUNT, want);
    $display("INFO WELL_COUNT %08h after the workload", want);

    // refused writes, and a cfg reset alone with a read raised as it ends
    reg_write(WELL_COUNT, 32'h0, 1'b1);
    reg_write(WELL_COUNT, 32'hffff_ffff, 1'b1);
    reg_read(WELL_COUNT, want);
    repeat (PORT_READY_CYCLES) @(posedge cfg_clk);
    cfg_reset_pulse();
    master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, value, error, abandoned);
    if (abandoned || error || value !== want || master.last_latency < CFG_RECOVERY_MIN) begin
      fail($sformatf("WELL_COUNT read raised as a cfg reset ended gave %08h reg_err %b after %0d cfg_clk cycles, expected %08h",
                     value, error, master.last_latency, want));
    end
    finish_run(IDLE | OVERFLOW);
  endtask

  // power-up reset
  // both pins fall before the first clock edge while test_mode bypasses the reset
  // synchronizers. a simulator applies an asynchronous reset only on its edge, and a
  // synchronizer that starts at 0 would hide the fall from every flop behind it, which
  // on silicon is held in reset by the level alone
  initial begin
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.2;
    test_mode = 1'b0;

    // a seed also moves the source gaps and the sink stalls
    if (seed != 0) begin
      source.random_state ^= 32'(seed) * 32'h0001_0003;
      sink.random_state ^= 32'(seed) * 32'h0001_0003;
    end
    start_run();
    case (test)
      "workload": run_workload();
      "mixed_lengths": run_mixed_lengths();
      "length_sweep": run_length_sweep();
      "traceback_jobs": run_traceback_jobs();
      "ties_and_limits": run_ties_and_limits();
      "random_backpressure": run_random_backpressure();
      "registers": run_registers();
      "overflow_and_disable": run_overflow_and_disable();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "well_count": run_well_count();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
  end

endmodule
