module traceback_engine (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic [191:0] phred,

  input  logic         job_push,
  input  logic         job_final,
  input  logic [4:0]   job_state,
  input  logic [6:0]   job_pointer,
  input  logic [8:0]   job_flow,
  input  logic [1:0]   job_buffer,
  input  logic [4:0]   job_margin,

  input  logic         write_request,
  input  logic [6:0]   write_pointer,
  output logic         read_request,
  output logic [8:0]   read_address,
  input  logic [63:0]  read_data,

  output logic         call_valid,
  output logic [1:0]   call_buffer,
  output logic [8:0]   call_flow,
  output logic [8:0]   call_data,
  output logic         call_last,
  input  logic         call_ready,
  output logic         busy
);

  localparam int JOB_BITS = 29;
  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    PINS,
    ACCESS,
    DATA
  } phase_t;

  // records a job reads, one fewer than the flows it covers
  function automatic logic [6:0] job_reads(input logic final_job, input logic [8:0] flow);
    if (!final_job) begin
      return 7'd95;
    end else if (flow >= 9'd96) begin
      return {2'b10, flow[4:0]};
    end else begin
      return flow[6:0];
    end
  endfunction

  phase_t                    phase;
  logic [JOB_BITS-1:0]       head;
  logic                      empty;
  logic [2:0]                count;
  logic [DEPTH*JOB_BITS-1:0] contents;

  logic                    head_final;
  logic [4:0]              head_state;
  logic [6:0]              head_pointer;
  logic [8:0]              head_flow;
  logic [1:0]              head_buffer;
  logic [4:0]              head_margin;

  logic [4:0]              state;
  // copy of state[2:0] for the margin byte select, which keeps each select bit under 24 loads
  (* keep *) logic [2:0]   margin_select;
  logic [5:0]              quality;
  logic [8:0]              flow;
  logic [6:0]              ring_pointer;
  logic [6:0]              reads_left;
  logic [1:0]              buffer;
  logic                    final_job;
  logic                    call_pending;

  logic                    start;
  logic                    fire;
  logic                    advance;
  logic                    advance_clock;
  logic                    job_clock;
  logic                    call_load;
  logic                    call_clock;

  logic [2:0]              record_pointer;
  logic [4:0]              record_margin;
  logic                    carry;
  logic                    extension;
  logic [1:0]              previous_class;
  logic [4:0]              previous_state;
  logic [4:0]              lookup_margin;
  logic                    overwrite;
  logic                    queued_final;
  logic [6:0]              queued_pointer;
  logic [8:0]              queued_flow;

  // job queue
  job_queue #(
    .WIDTH (JOB_BITS),
    .DEPTH (DEPTH)
  ) queue (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .push        (job_push),
    .push_data   ({job_final, job_buffer, job_margin, job_flow, job_pointer, job_state}),
    .pop         (start),
    .head        (head),
    .empty       (empty),
    .count       (count),
    .contents    (contents)
  );

  assign {head_final, head_buffer, head_margin, head_flow, head_pointer, head_state} = head;

  // the running job keeps its last call until it is registered for output
  assign start = (phase == IDLE) && !empty && !call_pending;
  assign fire = (phase == DATA) && !write_request && !call_pending;
  assign advance = start | fire;

  // byte of the traced state
  assign record_pointer = read_data[{state[2:0], 3'd0} +: 3];
  assign record_margin = read_data[{margin_select, 3'd3} +: 5];

  // predecessor
  assign carry = (record_pointer == state[4:2]);
  assign extension = (record_pointer == state[4:2] + 3'd1);

  always_comb begin
    if (carry) begin
      previous_class = state[1:0] + 2'd1;
    end else if (extension) begin
      previous_class = state[1:0] - 2'd1;
    end else begin
      previous_class = state[1:0];
    end
  end

  assign previous_state = {record_pointer, previous_class};

  // ring read
  assign read_request = ((phase == ISSUE) && !write_request) || (fire && (reads_left != 7'd1));

  always_comb begin
    if (phase == DATA) begin
      read_address = {ring_pointer - 7'd1, record_pointer[2:1]};
    end else begin
      read_address = {ring_pointer, state[4:3]};
    end
  end

  // step sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ISSUE;
          end
        end
        ISSUE: begin
          if (!write_request) begin
            phase <= PINS;
          end
        end
        PINS: begin
          phase <= ACCESS;
        end
        ACCESS: begin
          phase <= DATA;
        end
        DATA: begin
          if (fire && (reads_left == 7'd1)) begin
            phase <= IDLE;
          end else if (fire) begin
            phase <= PINS;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // traced state, flow and quality
  assign lookup_margin = start ? head_margin : record_margin;

  clock_gate advance_gate (
    .clock       (clock),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clock (advance_clock)
  );

  always_ff @(posedge advance_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
      margin_select <= '0;
      quality <= '0;
      flow <= '0;
      ring_pointer <= '0;
      reads_left <= '0;
    end else if (start) begin
      state <= head_state;
      margin_select <= head_state[2:0];
      quality <= phred[6*lookup_margin +: 6];
      flow <= head_flow;
      ring_pointer <= head_pointer;
      reads_left <= job_reads(head_final, head_flow);
    end else begin
      state <= previous_state;
      margin_select <= previous_state[2:0];
      quality <= phred[6*lookup_margin +: 6];
      flow <= flow - 9'd1;
      ring_pointer <= ring_pointer - 7'd1;
      reads_left <= reads_left - 7'd1;
    end
  end

  clock_gate job_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clock (job_clock)
  );

  always_ff @(posedge job_clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer <= '0;
      final_job <= 1'b0;
    end else begin
      buffer <= head_buffer;
      final_job <= head_final;
    end
  end

  // call output
  assign call_load = call_pending && (!call_valid || call_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      call_pending <= 1'b0;
    end else if (call_load) begin
      call_pending <= 1'b0;
    end else if (start) begin
      call_pending <= head_final;
    end else if (fire) begin
      call_pending <= final_job || (reads_left <= 7'd32);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      call_valid <= 1'b0;
    end else begin
      call_valid <= call_load || (call_valid && !call_ready);
    end
  end

  clock_gate call_gate (
    .clock       (clock),
    .enable      (call_load),
    .test_enable (test_enable),
    .gated_clock (call_clock)
  );

  always_ff @(posedge call_clock or negedge reset_n) begin
    if (!reset_n) begin
      call_buffer <= '0;
      call_flow <= '0;
      call_data <= '0;
      call_last <= 1'b0;
    end else begin
      call_buffer <= buffer;
      call_flow <= flow;
      call_data <= {quality, state[4:2]};
      call_last <= final_job && (reads_left == '0);
    end
  end

  assign busy = (phase != IDLE) || !empty || call_pending || call_valid;

  // a write must never land on a record that the running job or a queued job has still to read
  always_comb begin
    overwrite = (phase != IDLE) && ((ring_pointer - write_pointer) < reads_left);
    queued_final = 1'b0;
    queued_pointer = '0;
    queued_flow = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued_final = contents[i*JOB_BITS + 28];
      queued_pointer = contents[i*JOB_BITS + 5 +: 7];
      queued_flow = contents[i*JOB_BITS + 12 +: 9];
      if ((3'(i) < count) && ((queued_pointer - write_pointer) < job_reads(queued_final, queued_flow))) begin
        overwrite = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // the reset synchronizer starts from an unknown value, so reset_n can read high before
  // the block has ever been reset. these checks wait for the first reset. scan shift, and
  // the capture cycles after it, leave every register arbitrary, so the checks also rest
  // from scan_en until the next reset
  bit reset_seen = 1'b0;
  bit shifted = 1'b0;
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
      shifted <= 1'b0;
    end else if (test_enable) begin
      shifted <= 1'b1;
    end
  end

  always @(posedge clock) begin
    if (!test_enable && !shifted) begin
      record_overwrite: assert (!(write_request && overwrite));
    end
  end

  // the first read of a job fetches the record of its own flow, each step the record one flow back
  no_flow_zero_record: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
    read_request |-> flow > 9'(phase == DATA))
    else $error("traceback reads the record of flow 0");

  held_call_not_last: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
    !call_ready && !call_valid |-> !call_last)
    else $error("the last call of a well stands in the call register while the hold is full");
`endif

endmodule
