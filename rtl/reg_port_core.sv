module reg_port_core (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic        hold_write,
  input  logic [11:0] hold_address,
  input  logic [31:0] hold_write_data,
  input  logic        hold_tag,
  output logic        acknowledge,
  output logic        acknowledge_tag,
  output logic [31:0] hold_read_data,
  output logic        hold_error,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t state;
  logic   request_sync;
  logic   tag_sync;
  logic   access_tag;
  logic   start;
  logic   field_clock;
  logic   answer_clock;

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) request_stage (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // the request's tag, which the cfg_clk side turns over with each new request. an answer
  // ends when the request level falls or the tag turns over, so that a request repeated
  // after a core reset never holds its answer into the next request
  bit_sync #(
    .RESET_VALUE (1'b0)
  ) tag_stage (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (hold_tag),
    .data_out (tag_sync)
  );

  assign start = (state == IDLE) & request_sync;

  // request fields, taken once at the rise
  clock_gate field_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clock (field_clock)
  );

  always_ff @(posedge field_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_write_data <= hold_write_data;
    end
  end

  // the tag of the request performed, sent back beside the acknowledge. it has no reset, so
  // that a core reset changes only the acknowledge of the pair and the cfg_clk side never
  // reads a high acknowledge beside a tag that it was not given with
  always_ff @(posedge field_clock) begin
    access_tag <= hold_tag;
  end

  assign acknowledge_tag = access_tag;

  // answer holds
  clock_gate answer_gate (
    .clock       (clock),
    .enable      (access_done),
    .test_enable (test_enable),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    hold_read_data <= access_read_data;
    hold_error <= access_error;
  end

  // four-phase handshake
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= start;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_sync || (tag_sync != access_tag)) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
