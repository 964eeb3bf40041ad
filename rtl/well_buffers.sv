module well_buffers (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        fill_valid,
  input  logic [15:0] fill_data,
  input  logic        fill_end,
  output logic        fill_ready,
  output logic        next_ready,
  output logic [1:0]  next_buffer,
  output logic [8:0]  next_last_flow,
  input  logic        take,
  input  logic        signal_read,
  input  logic [1:0]  signal_buffer,
  input  logic [8:0]  signal_flow,
  output logic [63:0] read_data,
  input  logic [1:0]  call_valid,
  input  logic [3:0]  call_buffer,
  input  logic [17:0] call_flow,
  input  logic [17:0] call_data,
  input  logic [1:0]  call_last,
  output logic [1:0]  call_ready,
  output logic        drain_ready,
  output logic [1:0]  drain_buffer,
  output logic [8:0]  drain_last_flow,
  input  logic        drain_read,
  input  logic [8:0]  drain_flow,
  input  logic        drain_done,
  output logic        buffers_busy,
  output logic        partial
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    WAITING,
    DECODING,
    COMPLETE,
    DRAINING
  } state_t;

  state_t     state [4];
  logic [8:0] last_flow [4];
  logic [1:0] fill_pointer;
  logic [1:0] decode_pointer;
  logic [1:0] drain_pointer;
  logic [8:0] fill_flow;
  logic       fill;
  logic       drain_finish;
  logic       releasing;
  logic [1:0] releasing_buffer;

  logic       write_request [2];
  logic [1:0] write_buffer [2];
  logic [8:0] write_flow [2];
  logic [8:0] write_data [2];
  logic       write_last [2];
  logic       write_blocked [2];
  logic       write_go [2];

  logic [3:0] busy;

  // fill
  assign fill_ready = (state[fill_pointer] == FREE) | (state[fill_pointer] == FILLING);
  assign fill = fill_valid & fill_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_flow <= '0;
      fill_pointer <= '0;
    end else if (fill) begin
      fill_flow <= fill_end ? 9'd0 : fill_flow + 9'd1;
      if (fill_end) begin
        fill_pointer <= fill_pointer + 2'd1;
      end
    end
  end

  // call writes, held for a cycle when they meet a signal read of the same buffer
  for (genvar engine = 0; engine < 2; engine++) begin : call_path
    (* keep *) logic hold_full;
    (* keep *) logic hold_select;
    (* keep *) logic hold_select_flow;
    (* keep *) logic hold_select_data;
    logic       hold_clock;
    logic       hold_load;
    logic [1:0] held_buffer;
    logic [8:0] held_flow;
    logic [8:0] held_data;
    logic       held_last;

    assign call_ready[engine] = ~hold_full;
    assign write_request[engine] = hold_full | call_valid[engine];
    assign write_buffer[engine] = hold_select ? held_buffer : call_buffer[2 * engine +: 2];
    assign write_flow[engine] = hold_select_flow ? held_flow : call_flow[9 * engine +: 9];
    assign write_data[engine] = hold_select_data ? held_data : call_data[9 * engine +: 9];
    assign write_last[engine] = hold_select ? held_last : call_last[engine];
    assign write_blocked[engine] = signal_read & (signal_buffer == write_buffer[engine]);
    assign write_go[engine] = write_request[engine] & ~write_blocked[engine];
    assign hold_load = call_valid[engine] & ~hold_full & write_blocked[engine];

    // the hold flag is copied for the call muxes, which would load one flop with about 40 inputs
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        hold_full <= 1'b0;
        hold_select <= 1'b0;
        hold_select_flow <= 1'b0;
        hold_select_data <= 1'b0;
      end else begin
        hold_full <= write_request[engine] & write_blocked[engine];
        hold_select <= write_request[engine] & write_blocked[engine];
        hold_select_flow <= write_request[engine] & write_blocked[engine];
        hold_select_data <= write_request[engine] & write_blocked[engine];
      end
    end

    clock_gate hold_gate (
      .clock       (clock),
      .enable      (hold_load),
      .test_enable (test_enable),
      .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_buffer <= '0;
        held_flow <= '0;
        held_data <= '0;
        held_last <= 1'b0;
      end else begin
        held_buffer <= call_buffer[2 * engine +: 2];
        held_flow <= call_flow[9 * engine +: 9];
        held_data <= call_data[9 * engine +: 9];
        held_last <= call_last[engine];
      end
    end
  end

  // drain release
  assign drain_finish = drain_read & drain_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      releasing <= 1'b0;
      releasing_buffer <= '0;
    end else begin
      releasing <= drain_finish;
      releasing_buffer <= drain_pointer;
    end
  end

  // buffers
  for (genvar buffer = 0; buffer < 4; buffer++) begin : well_buffer
    logic        signal_here;
    logic [1:0]  call_here;
    logic        fill_here;
    logic        drain_here;
    logic        access;
    logic        pin_clock;
    logic        pin_enable;
    logic        pin_write;
    logic [8:0]  pin_address;
    logic [15:0] pin_data;
    logic        last_clock;
    logic [8:0]  final_flow;

    assign signal_here = signal_read & (signal_buffer == buffer);
    assign call_here[0] = write_go[0] & (write_buffer[0] == buffer);
    assign call_here[1] = write_go[1] & (write_buffer[1] == buffer);
    assign fill_here = fill & (fill_pointer == buffer);
    assign drain_here = drain_read & (drain_pointer == buffer);
    assign access = signal_here | (|call_here) | fill_here | drain_here;

    // pin registers
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        pin_enable <= 1'b0;
      end else begin
        pin_enable <= access;
      end
    end

    clock_gate pin_gate (
      .clock       (clock),
      .enable      (access),
      .test_enable (test_enable),
      .gated_clock (pin_clock)
    );

    always_ff @(posedge pin_clock or negedge reset_n) begin
      if (!reset_n) begin
        pin_write <= 1'b0;
        pin_address <= '0;
        pin_data <= '0;
      end else begin
        pin_write <= (|call_here) | fill_here;
        if (signal_here) begin
          pin_address <= signal_flow;
        end else if (call_here[0]) begin
          pin_address <= write_flow[0];
        end else if (call_here[1]) begin
          pin_address <= write_flow[1];
        end else if (fill_here) begin
          pin_address <= fill_flow;
        end else begin
          pin_address <= drain_flow;
        end
        if (call_here[0]) begin
          pin_data <= {7'd0, write_data[0]};
        end else if (call_here[1]) begin
          pin_data <= {7'd0, write_data[1]};
        end else begin
          pin_data <= fill_data;
        end
      end
    end

    sram_512x16 sram (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .enable      (pin_enable),
      .write       (pin_write),
      .address     (pin_address),
      .write_data  (pin_data),
      .write_mask  (16'hffff),
      .read_data   (read_data[16 * buffer +: 16])
    );

    // well length
    clock_gate last_gate (
      .clock       (clock),
      .enable      (fill_here & fill_end),
      .test_enable (test_enable),
      .gated_clock (last_clock)
    );

    always_ff @(posedge last_clock or negedge reset_n) begin
      if (!reset_n) begin
        final_flow <= '0;
      end else begin
        final_flow <= fill_flow;
      end
    end

    assign last_flow[buffer] = final_flow;

    // life cycle
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        state[buffer] <= FREE;
      end else begin
        case (state[buffer])
          FREE: begin
            if (fill_here) begin
              state[buffer] <= fill_end ? WAITING : FILLING;
            end
          end
          FILLING: begin
            if (fill_here & fill_end) begin
              state[buffer] <= WAITING;
            end
          end
          WAITING: begin
            if (take & (decode_pointer == buffer)) begin
              state[buffer] <= DECODING;
            end
          end
          DECODING: begin
            if ((call_here[0] & write_last[0]) | (call_here[1] & write_last[1])) begin
              state[buffer] <= COMPLETE;
            end
          end
          COMPLETE: begin
            if (drain_here) begin
              state[buffer] <= DRAINING;
            end
          end
          DRAINING: begin
            if (releasing & (releasing_buffer == buffer)) begin
              state[buffer] <= FREE;
            end
          end
          default: begin
            state[buffer] <= FREE;
          end
        endcase
      end
    end

    assign busy[buffer] = (state[buffer] != FREE) & (state[buffer] != FILLING);
  end

  assign buffers_busy = |busy;
  assign partial = state[fill_pointer] == FILLING;

  // pointers in input order
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decode_pointer <= '0;
      drain_pointer <= '0;
    end else begin
      if (take) begin
        decode_pointer <= decode_pointer + 2'd1;
      end
      if (drain_finish) begin
        drain_pointer <= drain_pointer + 2'd1;
      end
    end
  end

  // next well and drain offers, low in the cycle after they are used
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_ready <= 1'b0;
      next_buffer <= '0;
      next_last_flow <= '0;
      drain_ready <= 1'b0;
      drain_buffer <= '0;
      drain_last_flow <= '0;
    end else begin
      next_ready <= ~take & (state[decode_pointer] == WAITING);
      next_buffer <= decode_pointer;
      next_last_flow <= last_flow[decode_pointer];
      drain_ready <= ~drain_finish & ((state[drain_pointer] == COMPLETE) | (state[drain_pointer] == DRAINING));
      drain_buffer <= drain_pointer;
      drain_last_flow <= last_flow[drain_pointer];
    end
  end

`ifndef SYNTHESIS
  // assertions wait for the first reset. the reset synchronizer starts from an unknown
  // value, so reset_n can read high before the block has ever been reset. scan shift, and
  // the capture cycles after it, leave every register arbitrary, so the assertions also
  // rest from scan_en until the next reset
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

  // port ownership
  for (genvar buffer = 0; buffer < 4; buffer++) begin : ownership
    fill_owner: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
      ~well_buffer[buffer].fill_here | ((state[buffer] == FREE) | (state[buffer] == FILLING)));
    signal_owner: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
      ~well_buffer[buffer].signal_here | (state[buffer] == DECODING) | (take & (decode_pointer == buffer)));
    call_owner: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
      ~(|well_buffer[buffer].call_here) | (state[buffer] == DECODING));
    drain_owner: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
      ~well_buffer[buffer].drain_here | ((state[buffer] == COMPLETE) | (state[buffer] == DRAINING)));
  end

  take_offered: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
    ~take | (next_ready & (next_buffer == decode_pointer)));
  drain_offered: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
    ~drain_read | drain_ready);
  calls_apart: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
    ~(write_go[0] & write_go[1]) | (write_buffer[0] != write_buffer[1]));
`endif

endmodule
