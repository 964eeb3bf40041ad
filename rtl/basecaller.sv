module basecaller #(
  parameter int ACS_LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // lane counts
  if (ACS_LANES != 4 && ACS_LANES != 2) begin : lane_count_check
    $fatal(1, "ACS_LANES is %0d, only 4 and 2 are supported", ACS_LANES);
  end

  logic                   core_reset_n;
  logic                   cfg_reset_n;
  logic                   core_reset_cfg_n;

  logic                   request;
  logic                   acknowledge;
  logic                   acknowledge_tag;
  logic                   hold_tag;
  logic                   hold_write;
  logic [11:0]            hold_address;
  logic [31:0]            hold_write_data;
  logic [31:0]            hold_read_data;
  logic                   hold_error;

  logic                   access_valid;
  logic                   access_write;
  logic [11:0]            access_address;
  logic [31:0]            access_write_data;
  logic                   access_done;
  logic [31:0]            access_read_data;
  logic                   access_error;

  logic                   enable;
  logic [191:0]           penalties;
  logic [63:0]            flow_order;
  logic [191:0]           phred;
  logic                   table_request;
  logic                   table_write;
  logic                   table_select;
  logic [7:0]             table_entry;
  logic                   table_half;
  logic [31:0]            table_write_data;
  logic [31:0]            table_read_data;

  logic                   overflow_set;
  logic                   well_completed;
  logic                   partial;
  logic                   buffers_busy;
  logic                   output_empty;
  logic                   decoder_busy;
  logic                   traceback_busy;

  logic                   fill_valid;
  logic [15:0]            fill_data;
  logic                   fill_end;
  logic                   fill_ready;

  logic                   next_ready;
  logic [1:0]             next_buffer;
  logic [8:0]             next_last_flow;
  logic                   take;
  logic                   signal_read;
  logic [1:0]             signal_buffer;
  logic [8:0]             signal_flow;
  logic [63:0]            read_data;

  logic                   survivor_valid;
  logic                   survivor_slot;
  logic [3:0]             survivor_cycle;
  logic [3*ACS_LANES-1:0] survivor_pointer;
  logic [5*ACS_LANES-1:0] survivor_margin;
  logic                   flow_done;
  logic                   done_slot;
  logic [8:0]             done_flow;
  logic                   done_last;
  logic [1:0]             done_buffer;
  logic [4:0]             done_state;
  logic [4:0]             done_margin;

  logic [1:0]             call_valid;
  logic [3:0]             call_buffer;
  logic [17:0]            call_flow;
  logic [17:0]            call_data;
  logic [1:0]             call_last;
  logic [1:0]             call_ready;

  logic                   drain_ready;
  logic [1:0]             drain_buffer;
  logic [8:0]             drain_last_flow;
  logic                   drain_read;
  logic [8:0]             drain_flow;
  logic                   drain_done;

  // chains are stitched after placement
  logic [7:0]             scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // resets
  reset_sync core_reset (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync cfg_reset (
    .clock       (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n)
  );

  reset_sync core_reset_cfg (
    .clock       (cfg_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_cfg_n)
  );

  // register port
  reg_port_cfg reg_port_cfg (
    .clock           (cfg_clk),
    .reset_n         (cfg_reset_n),
    .core_reset_n    (core_reset_cfg_n),
    .test_enable     (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .request         (request),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .hold_tag        (hold_tag),
    .acknowledge     (acknowledge),
    .acknowledge_tag (acknowledge_tag),
    .hold_read_data  (hold_read_data),
    .hold_error      (hold_error)
  );

  reg_port_core reg_port_core (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .request           (request),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_write_data   (hold_write_data),
    .hold_tag          (hold_tag),
    .acknowledge       (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .hold_read_data    (hold_read_data),
    .hold_error        (hold_error),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  config_regs #(
    .ACS_LANES (ACS_LANES)
  ) config_regs (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .overflow_set      (overflow_set),
    .well_completed    (well_completed),
    .partial           (partial),
    .buffers_busy      (buffers_busy),
    .output_empty      (output_empty),
    .decoder_busy      (decoder_busy),
    .traceback_busy    (traceback_busy),
    .enable            (enable),
    .penalties         (penalties),
    .flow_order        (flow_order),
    .phred             (phred),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_entry       (table_entry),
    .table_half        (table_half),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data)
  );

  // well path
  stream_input stream_input (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .enable        (enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_end      (fill_end),
    .fill_ready    (fill_ready),
    .overflow_set  (overflow_set)
  );

  well_buffers well_buffers (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_end        (fill_end),
    .fill_ready      (fill_ready),
    .next_ready      (next_ready),
    .next_buffer     (next_buffer),
    .next_last_flow  (next_last_flow),
    .take            (take),
    .signal_read     (signal_read),
    .signal_buffer   (signal_buffer),
    .signal_flow     (signal_flow),
    .read_data       (read_data),
    .call_valid      (call_valid),
    .call_buffer     (call_buffer),
    .call_flow       (call_flow),
    .call_data       (call_data),
    .call_last       (call_last),
    .call_ready      (call_ready),
    .drain_ready     (drain_ready),
    .drain_buffer    (drain_buffer),
    .drain_last_flow (drain_last_flow),
    .drain_read      (drain_read),
    .drain_flow      (drain_flow),
    .drain_done      (drain_done),
    .buffers_busy    (buffers_busy),
    .partial         (partial)
  );

  decoder_core #(
    .ACS_LANES (ACS_LANES)
  ) decoder_core (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .penalties        (penalties),
    .flow_order       (flow_order),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_entry      (table_entry),
    .table_half       (table_half),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .next_ready       (next_ready),
    .next_buffer      (next_buffer),
    .next_last_flow   (next_last_flow),
    .take             (take),
    .signal_read      (signal_read),
    .signal_buffer    (signal_buffer),
    .signal_flow      (signal_flow),
    .read_data        (read_data),
    .survivor_valid   (survivor_valid),
    .survivor_slot    (survivor_slot),
    .survivor_cycle   (survivor_cycle),
    .survivor_pointer (survivor_pointer),
    .survivor_margin  (survivor_margin),
    .flow_done        (flow_done),
    .done_slot        (done_slot),
    .done_flow        (done_flow),
    .done_last        (done_last),
    .done_buffer      (done_buffer),
    .done_state       (done_state),
    .done_margin      (done_margin),
    .decoder_busy     (decoder_busy)
  );

  traceback #(
    .ACS_LANES (ACS_LANES)
  ) traceback (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .phred            (phred),
    .survivor_valid   (survivor_valid),
    .survivor_slot    (survivor_slot),
    .survivor_cycle   (survivor_cycle),
    .survivor_pointer (survivor_pointer),
    .survivor_margin  (survivor_margin),
    .flow_done        (flow_done),
    .done_slot        (done_slot),
    .done_flow        (done_flow),
    .done_last        (done_last),
    .done_buffer      (done_buffer),
    .done_state       (done_state),
    .done_margin      (done_margin),
    .call_valid       (call_valid),
    .call_buffer      (call_buffer),
    .call_flow        (call_flow),
    .call_data        (call_data),
    .call_last        (call_last),
    .call_ready       (call_ready),
    .traceback_busy   (traceback_busy)
  );

  // call path
  call_output call_output (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .drain_ready     (drain_ready),
    .drain_buffer    (drain_buffer),
    .drain_last_flow (drain_last_flow),
    .drain_read      (drain_read),
    .drain_flow      (drain_flow),
    .drain_done      (drain_done),
    .read_data       (read_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .output_empty    (output_empty),
    .well_completed  (well_completed)
  );

endmodule
