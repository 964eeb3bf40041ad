module traceback #(
  parameter int ACS_LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic [191:0]           phred,

  input  logic                   survivor_valid,
  input  logic                   survivor_slot,
  input  logic [3:0]             survivor_cycle,
  input  logic [3*ACS_LANES-1:0] survivor_pointer,
  input  logic [5*ACS_LANES-1:0] survivor_margin,

  input  logic                   flow_done,
  input  logic                   done_slot,
  input  logic [8:0]             done_flow,
  input  logic                   done_last,
  input  logic [1:0]             done_buffer,
  input  logic [4:0]             done_state,
  input  logic [4:0]             done_margin,

  output logic [1:0]             call_valid,
  output logic [3:0]             call_buffer,
  output logic [17:0]            call_flow,
  output logic [17:0]            call_data,
  output logic [1:0]             call_last,
  input  logic [1:0]             call_ready,
  output logic                   traceback_busy
);

  logic [1:0]   read_request;
  logic [17:0]  read_address;
  logic [1:0]   write_request;
  logic [13:0]  flow_pointer;
  logic [1:0]   ring_enable;
  logic [1:0]   ring_write;
  logic [17:0]  ring_address;
  logic [127:0] ring_write_data;
  logic [127:0] ring_read_data;
  logic         block_flow;
  logic         job_wanted;
  logic [1:0]   engine_busy;

  survivor_writer #(
    .ACS_LANES (ACS_LANES)
  ) writer (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .survivor_valid   (survivor_valid),
    .survivor_slot    (survivor_slot),
    .survivor_cycle   (survivor_cycle),
    .survivor_pointer (survivor_pointer),
    .survivor_margin  (survivor_margin),
    .read_request     (read_request),
    .read_address     (read_address),
    .write_request    (write_request),
    .flow_pointer     (flow_pointer),
    .ring_enable      (ring_enable),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data)
  );

  for (genvar r = 0; r < 2; r++) begin : survivor_ring
    sram_512x64 sram (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .enable      (ring_enable[r]),
      .write       (ring_write[r]),
      .address     (ring_address[9*r +: 9]),
      .write_data  (ring_write_data[64*r +: 64]),
      .write_mask  ({64{1'b1}}),
      .read_data   (ring_read_data[64*r +: 64])
    );
  end

  // block jobs follow flows 95, 127, 159 and so on, final jobs the last flow
  assign block_flow = (done_flow[4:0] == 5'd31) && (done_flow[8:6] != 3'd0);
  assign job_wanted = flow_done && (done_last || block_flow);

  for (genvar r = 0; r < 2; r++) begin : engine
    traceback_engine unit (
      .clock         (clock),
      .reset_n       (reset_n),
      .test_enable   (test_enable),
      .phred         (phred),
      .job_push      (job_wanted && (done_slot == 1'(r))),
      .job_final     (done_last),
      .job_state     (done_state),
      .job_pointer   (flow_pointer[7*r +: 7]),
      .job_flow      (done_flow),
      .job_buffer    (done_buffer),
      .job_margin    (done_margin),
      .write_request (write_request[r]),
      .write_pointer (flow_pointer[7*r +: 7]),
      .read_request  (read_request[r]),
      .read_address  (read_address[9*r +: 9]),
      .read_data     (ring_read_data[64*r +: 64]),
      .call_valid    (call_valid[r]),
      .call_buffer   (call_buffer[2*r +: 2]),
      .call_flow     (call_flow[9*r +: 9]),
      .call_data     (call_data[9*r +: 9]),
      .call_last     (call_last[r]),
      .call_ready    (call_ready[r]),
      .busy          (engine_busy[r])
    );
  end

  assign traceback_busy = |engine_busy;

endmodule
