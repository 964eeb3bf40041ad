module reg_port_cfg (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        request,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_write_data,
  output logic        hold_tag,
  input  logic        acknowledge,
  input  logic        acknowledge_tag,
  input  logic [31:0] hold_read_data,
  input  logic        hold_error
);

  typedef enum logic [1:0] {
    QUIET,
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic       acknowledge_tag_sync;
  logic [2:0] quiet_count;
  logic       armed;
  logic       start;
  logic       answer_ready;
  logic       hold_clock;
  logic       answer_clock;

  // resets to 1 so that an acknowledge left over from before a cfg reset is waited out
  bit_sync #(
    .RESET_VALUE (1'b1)
  ) acknowledge_stage (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // the tag of the request that the core performed. the core changes the tag only while its
  // acknowledge is low, so an acknowledge read high beside the tag of the request in flight
  // answers that request and no other
  bit_sync #(
    .RESET_VALUE (1'b0)
  ) acknowledge_tag_stage (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge_tag),
    .data_out (acknowledge_tag_sync)
  );

  assign start = reg_req & ((state == IDLE) | ((state == WAIT_RELEASE) & ~acknowledge_sync));
  assign answer_ready = (state == WAIT_ACK) & acknowledge_sync & (acknowledge_tag_sync == hold_tag);

  // request fields
  clock_gate hold_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= reg_we;
    hold_address <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  // turned over with each request, so that each request differs from the one before it
  always_ff @(posedge hold_clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_tag <= 1'b0;
    end else begin
      hold_tag <= ~hold_tag;
    end
  end

  // acknowledge qualification
  // a rise is taken only once the level has read low after a core reset, because the reset
  // can cut an acknowledge that is still on its way through the synchronizer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else begin
      armed <= core_reset_n & (armed | ~acknowledge_sync);
    end
  end

  // reg_ack alone records that the answer is taken and the state follows it a cycle later,
  // since core_reset_n can fall at any time during the decision
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer_ready & armed & core_reset_n & ~reg_ack;
    end
  end

  // answer, reloaded while the acknowledge reads high so that it stands with reg_ack
  clock_gate answer_gate (
    .clock       (clock),
    .enable      (answer_ready),
    .test_enable (test_enable),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      reg_rdata <= hold_read_data;
      reg_err <= hold_error;
    end
  end

  // handshake
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= QUIET;
      quiet_count <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        QUIET: begin
          if (acknowledge_sync) begin
            quiet_count <= '0;
          end else if (quiet_count == 3'd7) begin
            state <= IDLE;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end
        IDLE: begin
          if (start) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (reg_ack) begin
            state <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        WAIT_RELEASE: begin
          if (start) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= QUIET;
        end
      endcase
    end
  end

endmodule
