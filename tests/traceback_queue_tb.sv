`timescale 1ns/1ps

module traceback_queue_tb;

  localparam string CASES = "tests/cases/";
  localparam int REPORTED = 10;
  localparam longint STALL_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int SCHEDULE_CYCLES = 16;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [31:0] IDLE = 32'h1;

  real period_ns = 8.47;
  real half_period = 4.235;
  int resume_phase = 0;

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

  // clocks, with cfg_clk off the core_clk grid as in the top-level testbench
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("resume_phase=%d", resume_phase));
    half_period = period_ns / 2.0;
    forever begin
      #(half_period) core_clk = ~core_clk;
    end
  end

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
      $display("BENCH FAIL watchdog at cycle %0d, source %0d of %0d beats, sink %0d of %0d beats, wells %0d in and %0d out",
               cycle, source.index, source.count, sink.index, sink.count, source.wells, sink.wells);
      $finish;
    end
    if (total_errors() >= REPORTED) begin
      $display("BENCH FAIL stopped after %0d errors", total_errors());
      $finish;
    end
  end

  // register access
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic error;
    logic abandoned;
    master.access(write, address, data, 1'b0, read_data, error, abandoned);
    if (abandoned || error) begin
      fail($sformatf("access to %03h gave reg_err %b, abandoned %b", address, error, abandoned));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    reg_access(1'b1, address, data, read_data);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      reg_access(1'b0, STATUS, 32'h0, value);
      if (value[0]) begin
        return;
      end
      repeat (20) @(posedge core_clk);
    end
    fail("STATUS.IDLE never set");
  endtask

  logic [47:0] config_file [4096];

  task automatic load_config(input string name);
    int count;
    for (int n = 0; n < 4096; n++) begin
      config_file[n] = {4'he, 44'h0};
    end
    $readmemh({CASES, name, ".cfg"}, config_file);
    count = 0;
    while (count < 4095 && config_file[count][47:44] == 4'h1) begin
      reg_write(config_file[count][43:32], config_file[count][31:0]);
      count++;
    end
    if (config_file[count][47:44] != 4'hf) begin
      fail($sformatf("%s.cfg is missing or truncated", name));
    end
  endtask

  // the wells of traceback_jobs, each group started on an empty block at a fixed phase of
  // the slot schedule. the schedule runs free from the core reset, so the phase decides
  // which slot takes the first well of a group, and phases 0 and 8 swap the two engines.
  // the group of 100 and 512 flows then leaves three final jobs in one engine's queue
  initial begin
    logic [31:0] status;

    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.2;
    test_mode = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #1 cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    $display("RUN traceback queue, resume phase %0d, core_clk period %0.3f ns", resume_phase, period_ns);

    load_config("realistic");
    reg_write(CONTROL, 32'h1);
    source.append({CASES, "traceback_jobs.in"});
    sink.append({CASES, "traceback_jobs.out"});
    while (!source.done()) begin
      if (source.paused) begin
        while (sink.wells < source.wells) begin
          @(posedge core_clk);
        end
        wait_idle();
        while (cycle % SCHEDULE_CYCLES != longint'(resume_phase)) begin
          @(posedge core_clk);
        end
        source.resume();
      end
      @(posedge core_clk);
    end
    while (!sink.done()) begin
      @(posedge core_clk);
    end

    repeat (300) @(posedge core_clk);
    reg_access(1'b0, STATUS, 32'h0, status);
    if (status !== IDLE) begin
      fail($sformatf("STATUS %08h after the last well, expected %08h", status, IDLE));
    end
    $display("INFO %0d core_clk cycles, %0d wells in, %0d wells out", cycle, source.wells, sink.wells);
    if (total_errors() != 0) begin
      $display("BENCH FAIL %0d errors", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
