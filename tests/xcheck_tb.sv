`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECKED_CYCLES = 500;
  localparam int ACK_TIMEOUT = 64;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h1;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        request = 1'b0;
  logic [11:0] address = '0;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic [7:0]  scan_out;

  // +float=NAME leaves that input undriven
  string floating = "";
  logic  float_test_mode = 1'b0;
  logic  float_scan_en = 1'b0;
  logic  float_reg_req = 1'b0;
  logic  float_m_axis_tready = 1'b0;
  logic  float_s_axis_tvalid = 1'b0;
  logic  float_reg_we = 1'b0;
  logic  float_reg_addr = 1'b0;

  wire test_mode = float_test_mode ? 1'bz : 1'b0;
  wire scan_en = float_scan_en ? 1'bz : 1'b0;
  wire reg_req = float_reg_req ? 1'bz : request;
  wire m_axis_tready = float_m_axis_tready ? 1'bz : 1'b1;
  wire s_axis_tvalid = float_s_axis_tvalid ? 1'bz : 1'b0;
  wire reg_we = float_reg_we ? 1'bz : 1'b0;
  wire [11:0] reg_addr = float_reg_addr ? 12'bz : address;

  basecaller dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  initial begin
    if ($value$plusargs("float=%s", floating)) begin
      float_test_mode = floating == "test_mode";
      float_scan_en = floating == "scan_en";
      float_reg_req = floating == "reg_req";
      float_m_axis_tready = floating == "m_axis_tready";
      float_s_axis_tvalid = floating == "s_axis_tvalid";
      float_reg_we = floating == "reg_we";
      float_reg_addr = floating == "reg_addr";
      if (!(float_test_mode | float_scan_en | float_reg_req | float_m_axis_tready | float_s_axis_tvalid
            | float_reg_we | float_reg_addr)) begin
        $fatal(1, "xcheck: FAIL, +float=%s names no input that the bench can leave undriven", floating);
      end
      $display("xcheck: %s left undriven", floating);
    end
  end

  // clocks
  always #4.235 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      #10.0 cfg_clk = ~cfg_clk;
    end
  end

  // output checks
  logic checking = 1'b0;
  int   core_cycles = 0;

  task automatic check(input string name, input logic [7:0] value, input int width, input string edge_name);
    string text;

    if ($isunknown(value)) begin
      text = $sformatf("%b", value);
      $fatal(1, "xcheck: FAIL, %s is %s at %0.3f ns (%s edge, %0d core_clk cycles after reset)",
             name, text.substr(8 - width, 7), $realtime, edge_name, core_cycles);
    end
  endtask

  task automatic check_outputs(input string edge_name);
    check("s_axis_tready", {7'b0, s_axis_tready}, 1, edge_name);
    check("m_axis_tvalid", {7'b0, m_axis_tvalid}, 1, edge_name);
    check("m_axis_tlast", {7'b0, m_axis_tlast}, 1, edge_name);
    check("reg_ack", {7'b0, reg_ack}, 1, edge_name);
    check("reg_err", {7'b0, reg_err}, 1, edge_name);
    check("scan_out", scan_out, 8, edge_name);
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_outputs("core_clk");
      core_cycles++;
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      check_outputs("cfg_clk");
    end
  end

  // the resets start inactive because a flop behind a clock gate that is still
  // unknown is cleared only by the falling edge of its reset
  initial begin
    #20.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    checking = 1'b1;
  end

  // one STATUS read
  logic [31:0] status_value;
  logic        status_error;
  int          waited;

  initial begin
    wait (checking);
    repeat (4) @(negedge cfg_clk);
    request = 1'b1;
    address = STATUS;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $fatal(1, "xcheck: FAIL, no reg_ack for the STATUS read within %0d cfg_clk cycles", ACK_TIMEOUT);
      end
    end while (reg_ack !== 1'b1);
    status_value = reg_rdata;
    status_error = reg_err;
    @(negedge cfg_clk);
    request = 1'b0;
    address = '0;
    if (status_error !== 1'b0 || status_value !== STATUS_AFTER_RESET) begin
      $fatal(1, "xcheck: FAIL, STATUS read gave %h with reg_err %b, expected %h", status_value,
             status_error, STATUS_AFTER_RESET);
    end
  end

  initial begin
    #20000.0;
    $fatal(1, "xcheck: FAIL, watchdog at %0.3f ns", $realtime);
  end

  initial begin
    wait (checking);
    wait (core_cycles == CHECKED_CYCLES);
    if (status_value !== STATUS_AFTER_RESET) begin
      $fatal(1, "xcheck: FAIL, the STATUS read did not complete");
    end
    $display("xcheck: PASS, no control output unknown in %0d core_clk cycles after reset, STATUS read %h",
             CHECKED_CYCLES, status_value);
    $finish;
  end

endmodule
