`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int ACS_LANES = 4
);

  localparam string CONFIG = "tests/cases/realistic_low.cfg";
  localparam real PERIOD = 50.0;
  localparam int ACK_TIMEOUT = 64;
  localparam int IDLE_POLLS = 200;
  localparam int SHIFT_CYCLES = 300;
  localparam int CAPTURE_CYCLES = 20;
  localparam int WELL_BEATS = 2;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] INFO = 12'h002;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic [7:0]  scan_out;

  basecaller #(
    .ACS_LANES (ACS_LANES)
  ) dut (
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
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks at the shift rate, cfg_clk off the core_clk edges
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.301;
    forever begin
      #(PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  task automatic fail(input string message);
    $display("scan_shift_tb: FAIL, %s", message);
    $finish;
  endtask

  // register access, driven 1 ns after a cfg_clk edge and sampled on the falling edge
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %03h within %0d cfg_clk cycles", address, ACK_TIMEOUT));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (reg_err !== 1'b0) begin
      fail($sformatf("access to address %03h refused", address));
    end
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    reg_access(1'b1, address, data, read_data);
  endtask

  logic [47:0] config_file [4096];

  task automatic load_config();
    int count;

    for (int n = 0; n < 4096; n++) begin
      config_file[n] = {4'he, 44'h0};
    end
    $readmemh(CONFIG, config_file);
    count = 0;
    while (count < 4095 && config_file[count][47:44] == 4'h1) begin
      reg_write(config_file[count][43:32], config_file[count][31:0]);
      count++;
    end
    if (config_file[count][47:44] != 4'hf || count == 0) begin
      fail($sformatf("%s is missing or truncated", CONFIG));
    end
  endtask

  // call beats of the functional part only
  logic counting = 1'b1;
  int   call_beats = 0;
  int   call_wells = 0;

  always @(negedge core_clk) begin
    if (counting && core_rst_n && m_axis_tvalid === 1'b1) begin
      call_beats++;
      call_wells += m_axis_tlast;
    end
  end

  int shift_cycles = 0;
  int capture_cycles = 0;

  task automatic shift(input int cycles);
    @(posedge core_clk);
    #1;
    scan_en = 1'b1;
    $display("scan_shift_tb: scan_en rises at %0.3f ns, %0d call beats before it", $realtime, call_beats);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
      scan_in = 8'($urandom);
      shift_cycles++;
    end
    scan_en = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic idle;

    // power-up in test mode, so both resets act from their pins
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    reg_access(1'b0, INFO, 32'h0, value);
    $display("scan_shift_tb: INFO %08h", value);
    load_config();
    reg_write(CONTROL, 32'h1);

    // one well of 8 flows
    for (int beat = 0; beat < WELL_BEATS; beat++) begin
      @(posedge core_clk);
      #1;
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == WELL_BEATS - 1;
      for (int flow = 0; flow < 4; flow++) begin
        s_axis_tdata[16 * flow +: 16] = 16'(256 * ((4 * beat + flow) % 3) - 40 * flow);
      end
      do begin
        @(negedge core_clk);
      end while (s_axis_tready !== 1'b1);
      @(posedge core_clk);
      #1;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end

    // decoded and drained
    idle = 1'b0;
    for (int poll = 0; poll < IDLE_POLLS && !idle; poll++) begin
      reg_access(1'b0, STATUS, 32'h0, value);
      idle = call_wells == 1 && value[0];
    end
    if (!idle) begin
      fail($sformatf("the well was not drained, %0d call beats and STATUS %08h", call_beats, value));
    end
    counting = 1'b0;

    // shift, capture, shift, with both resets inactive
    shift(SHIFT_CYCLES);
    repeat (CAPTURE_CYCLES) begin
      @(posedge core_clk);
      capture_cycles++;
    end
    shift(SHIFT_CYCLES);
    repeat (4) @(posedge core_clk);

    $display("scan_shift_tb: %0d call beats in %0d wells, then %0d shift and %0d capture cycles",
             call_beats, call_wells, shift_cycles, capture_cycles);
    $finish;
  end

  initial begin
    #5_000_000.0;
    fail("watchdog at 5 ms");
  end

endmodule
