`timescale 1ns/1ps

module reg_port_reset_tb;

  parameter int ACS_LANES = 4;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] INFO = 12'h002;
  localparam logic [11:0] WELL_COUNT = 12'h003;
  localparam logic [31:0] INFO_VALUE = {24'h0, 4'd1, 4'(ACS_LANES)};
  localparam int RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 30;
  localparam int ACK_LIMIT = 40;
  localparam int TAIL_CYCLES = 16;
  localparam int FORM_INFO = 0;
  localparam int FORM_CONTROL = 1;

  real period_ns = 7.5;
  string case_file = "";

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  scan_out;

  basecaller #(
    .ACS_LANES (ACS_LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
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

  function automatic longint to_ps(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // cfg_clk edges lie 1 ps off the 5 ps grid, and so do the input changes and the reset
  // pulses timed from them, while core_clk is aligned 3 ps off it. no two of them ever meet,
  // because verilator loses a clock edge when a process resumed from a delay in the same
  // time step then waits on that clock
  initial begin
    #3.301;
    forever begin
      #10.0 cfg_clk = ~cfg_clk;
    end
  end

  // core_clk, with its phase set once per case by stretching one low phase
  longint period_ps;
  longint align_target_ps = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2000.0) core_clk = 1'b1;
      #(period_ps / 2000.0) core_clk = 1'b0;
      if (align_target_ps >= 0) begin
        longint stretch;
        stretch = (align_target_ps - to_ps($realtime) - period_ps / 2) % period_ps;
        if (stretch < 0) begin
          stretch += period_ps;
        end
        align_target_ps = -1;
        #(stretch / 1000.0);
      end
    end
  end

  // the core's own reset ends at the pin in test mode and at the second core_clk edge after it
  // otherwise
  logic core_in_reset = 1'b0;
  int   release_edges = 0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
  end

  always @(posedge core_rst_n) begin
    release_edges = 0;
    if (test_mode) begin
      core_in_reset = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && core_in_reset && !test_mode) begin
      release_edges++;
      if (release_edges == 2) begin
        core_in_reset = 1'b0;
      end
    end
  end

  // the first fault seen in a case
  string problem = "";

  function automatic void fault(input string text);
    if (problem == "") begin
      problem = text;
    end
  endfunction

  // handshake rules
  logic outstanding = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge reg_ack) begin
    if (core_in_reset) begin
      fault($sformatf("reg_ack rose at %0.3f ns while the core was in reset", $realtime));
    end
  end

  always @(negedge cfg_clk) begin
    if (reg_ack) begin
      if (ack_before) begin
        fault("reg_ack high for two cfg_clk cycles");
      end else if (!outstanding) begin
        fault($sformatf("reg_ack with no request outstanding at %0.3f ns", $realtime));
      end
      outstanding = 1'b0;
    end
    ack_before = reg_ack;
  end

  // core reset timed from the rise of the first reg_ack of a case
  logic    reset_armed = 1'b0;
  longint  reset_start_ps;
  longint  reset_width_ps;
  realtime ack_edge;
  realtime core_edge_after_ack = -1.0;

  always @(posedge reg_ack) begin
    if (reset_armed) begin
      reset_armed = 1'b0;
      ack_edge = $realtime;
      core_edge_after_ack = -1.0;
      #(reset_start_ps / 1000.0) core_rst_n = 1'b0;
      #(reset_width_ps / 1000.0) core_rst_n = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_edge_after_ack < 0.0) begin
      core_edge_after_ack = $realtime;
    end
  end

  // requester
  // inputs change 1 ns after the cfg_clk edge, and outputs are taken at the falling edge
  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    outstanding = 1'b1;
  endtask

  task automatic wait_ack(input string name, output logic seen, output logic [31:0] data,
                          output logic error);
    int cycles;

    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!reg_ack && cycles < ACK_LIMIT);
    seen = reg_ack;
    data = reg_rdata;
    error = reg_err;
    if (!seen) begin
      fault($sformatf("%s not acknowledged within %0d cfg_clk cycles", name, ACK_LIMIT));
    end
  endtask

  task automatic run_case(input int mode, input int form, input longint start_ps,
                          input longint width_ps, input longint phase_ps);
    logic        seen;
    logic [31:0] data;
    logic        error;
    realtime     reference;

    // both resets, long before the case
    problem = "";
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    outstanding = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'(mode);
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);

    // core_clk rises phase_ps after the cfg_clk edge that takes the first request, three edges on
    reference = $realtime;
    align_target_ps = to_ps(reference) + 60000 + 2 + phase_ps;
    repeat (3) @(posedge cfg_clk);
    if (to_ps($realtime - reference) != 60000) begin
      $fatal(1, "reg_port_reset_tb: cfg_clk edge at %0.3f ns, expected %0.3f ns", $realtime, reference + 60.0);
    end

    // WELL_COUNT read, with the core reset in its ack cycle
    reset_start_ps = start_ps;
    reset_width_ps = width_ps;
    reset_armed = 1'b1;
    #1;
    raise(1'b0, WELL_COUNT, '0);
    wait_ack("WELL_COUNT read", seen, data, error);
    reset_armed = 1'b0;
    if (!seen) begin
      finish_case();
      return;
    end
    if (error || data != 32'h0) begin
      fault($sformatf("WELL_COUNT read answered with reg_rdata 0x%08h, reg_err %0b", data, error));
    end

    // next request in the cycle after reg_ack
    @(posedge cfg_clk);
    #1;
    if (form == FORM_INFO) begin
      raise(1'b0, INFO, '0);
      wait_ack("INFO read", seen, data, error);
      if (seen && (error || data != INFO_VALUE)) begin
        fault($sformatf("INFO read answered with reg_rdata 0x%08h, reg_err %0b, expected 0x%08h",
                        data, error, INFO_VALUE));
      end
    end else begin
      raise(1'b1, CONTROL, 32'h1);
      wait_ack("CONTROL write", seen, data, error);
      if (seen && (error || data != 32'h0)) begin
        fault($sformatf("CONTROL write answered with reg_rdata 0x%08h, reg_err %0b", data, error));
      end

      // CONTROL read in the cycle after
      if (seen) begin
        @(posedge cfg_clk);
        #1;
        raise(1'b0, CONTROL, '0);
        wait_ack("CONTROL read", seen, data, error);
        if (seen && (error || data != 32'h1)) begin
          fault($sformatf("CONTROL read answered with reg_rdata 0x%08h, reg_err %0b after the write of 1", data, error));
        end
        @(negedge core_clk);
        if (!s_axis_tready) begin
          fault("s_axis_tready low after the write of 1 to CONTROL");
        end
      end
    end
    finish_case();
  endtask

  // no further acknowledge after the last request falls
  task automatic finish_case();
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    repeat (TAIL_CYCLES) @(negedge cfg_clk);
  endtask

  // cases, one a line: number, test_mode, form (0 INFO read, 1 CONTROL write), then in ps the
  // reset start after the rise of reg_ack, its width, and the core_clk phase after the cfg_clk
  // edge that takes the first request
  int cases = 0;
  int failed = 0;

  initial begin
    int     file;
    int     fields;
    int     number;
    int     mode;
    int     form;
    longint start_ps;
    longint width_ps;
    longint phase_ps;
    real    ack_phase;
    string  form_name;

    // power-up reset
    // both pins fall before the first clock edge while the synchronizers are bypassed,
    // because a simulator applies an asynchronous reset only on its edge
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.2;

    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "reg_port_reset_tb: no +cases=FILE");
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "reg_port_reset_tb: cannot open %s", case_file);
    end
    $display("reg_port_reset_tb: ACS_LANES %0d, core_clk period %0.3f ns, cases from %s",
             ACS_LANES, period_ns, case_file);

    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", number, mode, form, start_ps, width_ps, phase_ps);
      if (fields != 6) begin
        break;
      end
      if (start_ps <= 0 || start_ps >= 20000 || width_ps <= 0 || phase_ps < 0 || phase_ps >= period_ps
          || (form != FORM_INFO && form != FORM_CONTROL) || (mode != 0 && mode != 1)) begin
        $fatal(1, "reg_port_reset_tb: case %0d out of range", number);
      end
      run_case(mode, form, start_ps, width_ps, phase_ps);
      ack_phase = core_edge_after_ack - ack_edge;
      form_name = "control";
      if (form == FORM_INFO) begin
        form_name = "info";
      end
      cases++;
      failed += problem != "";
      $display("CASE %0d test_mode %0d %s start %0.3f width %0.3f phase %0.3f (core_clk %0.3f ns after the ack edge): %s",
               number, mode, form_name, start_ps / 1000.0, width_ps / 1000.0,
               phase_ps / 1000.0, ack_phase, problem == "" ? "pass" : {"FAIL, ", problem});
    end
    $fclose(file);
    $display("reg_port_reset_tb: %0d cases, %0d failed", cases, failed);
    $finish;
  end

endmodule
