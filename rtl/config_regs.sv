module config_regs #(
  parameter int ACS_LANES = 4,
  parameter int REVISION = 1
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  output logic         access_error,
  input  logic         overflow_set,
  input  logic         well_completed,
  input  logic         partial,
  input  logic         buffers_busy,
  input  logic         output_empty,
  input  logic         decoder_busy,
  input  logic         traceback_busy,
  output logic         enable,
  output logic [191:0] penalties,
  output logic [63:0]  flow_order,
  output logic [191:0] phred,
  output logic         table_request,
  output logic         table_write,
  output logic         table_select,
  output logic [7:0]   table_entry,
  output logic         table_half,
  output logic [31:0]  table_write_data,
  input  logic [31:0]  table_read_data
);

  logic        idle;
  logic        overflow;
  logic [5:1]  stage;

  logic        in_control;
  logic        in_status;
  logic        in_info;
  logic        in_well_count;
  logic        in_penalty;
  logic        in_order;
  logic        in_phred;
  logic        in_table;
  logic        guarded;
  logic        refused;
  logic        write_accepted;
  logic        read_accepted;

  logic        enable_set;
  logic        enable_clear;
  logic        overflow_clear;
  logic        penalty_write;
  logic        order_write_low;
  logic        order_write_high;
  logic        phred_write_low;
  logic        phred_write_high;
  logic        read_control;
  logic        read_status;
  logic        read_info;
  logic        read_penalty;
  logic        read_order;
  logic        read_phred;
  logic        read_well_count;

  logic        decode_clock;
  logic        table_read;
  (* keep *) logic [11:0] penalty_data;
  (* keep *) logic [1:0]  order_data_low;
  (* keep *) logic [1:0]  order_data_high;
  (* keep *) logic [5:0]  phred_data_low;
  (* keep *) logic [5:0]  phred_data_high;

  logic [31:0] entry_select;
  logic [11:0] penalty_value;
  logic [1:0]  order_value;
  logic [5:0]  phred_value;
  logic [31:0] register_value;
  logic        table_capture;
  logic        read_clock;

  logic        count_clock;
  logic [15:0] completed_count;
  logic [15:0] truncated_count;

  // address decode
  assign in_control = access_address == 12'h000;
  assign in_status = access_address == 12'h001;
  assign in_info = access_address == 12'h002;
  assign in_well_count = access_address == 12'h003;
  assign in_penalty = access_address[11:4] == 8'h01;
  assign in_order = access_address[11:5] == 7'h01;
  assign in_phred = access_address[11:5] == 7'h02;
  assign in_table = access_address[11:10] == 2'b01;

  // access rules
  assign guarded = in_penalty | in_order | in_phred | in_table;
  assign refused = ~(in_control | in_status | in_info | in_well_count | guarded)
                 | ((in_info | in_well_count) & access_write)
                 | (guarded & (enable | ~idle));
  assign write_accepted = access_valid & ~refused & access_write;
  assign read_accepted = access_valid & ~refused & ~access_write;

  // fixed latency: decode, perform, three cycles for the table, capture, answer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:1], access_valid};
    end
  end

  assign access_done = stage[5];

  // one-cycle strobes for the perform stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable_set <= 1'b0;
      enable_clear <= 1'b0;
      overflow_clear <= 1'b0;
      penalty_write <= 1'b0;
      order_write_low <= 1'b0;
      order_write_high <= 1'b0;
      phred_write_low <= 1'b0;
      phred_write_high <= 1'b0;
      read_control <= 1'b0;
      read_status <= 1'b0;
      read_info <= 1'b0;
      read_penalty <= 1'b0;
      read_order <= 1'b0;
      read_phred <= 1'b0;
      table_request <= 1'b0;
    end else begin
      enable_set <= write_accepted & in_control & access_write_data[0];
      enable_clear <= write_accepted & in_control & ~access_write_data[0];
      overflow_clear <= write_accepted & in_status & access_write_data[1];
      penalty_write <= write_accepted & in_penalty;
      order_write_low <= write_accepted & in_order & ~access_address[4];
      order_write_high <= write_accepted & in_order & access_address[4];
      phred_write_low <= write_accepted & in_phred & ~access_address[4];
      phred_write_high <= write_accepted & in_phred & access_address[4];
      read_control <= read_accepted & in_control;
      read_status <= read_accepted & in_status;
      read_info <= read_accepted & in_info;
      read_penalty <= read_accepted & in_penalty;
      read_order <= read_accepted & in_order;
      read_phred <= read_accepted & in_phred;
      table_request <= access_valid & ~refused & in_table;
    end
  end

  // write data is copied per group, because one copy would drive more than 80 register inputs
  clock_gate decode_gate (
    .clock       (clock),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clock (decode_clock)
  );

  always_ff @(posedge decode_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_error <= 1'b0;
      table_read <= 1'b0;
      penalty_data <= '0;
      order_data_low <= '0;
      order_data_high <= '0;
      phred_data_low <= '0;
      phred_data_high <= '0;
    end else begin
      access_error <= refused;
      table_read <= ~refused & in_table & ~access_write;
      penalty_data <= access_write_data[11:0];
      order_data_low <= access_write_data[1:0];
      order_data_high <= access_write_data[1:0];
      phred_data_low <= access_write_data[5:0];
      phred_data_high <= access_write_data[5:0];
    end
  end

  // emission table access
  assign table_write = access_write;
  assign table_select = access_address[9];
  assign table_entry = access_address[8:1];
  assign table_half = access_address[0];
  assign table_write_data = access_write_data;

  // control and status
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      overflow <= 1'b0;
      idle <= 1'b0;
    end else begin
      if (enable_set) begin
        enable <= 1'b1;
      end else if (enable_clear) begin
        enable <= 1'b0;
      end
      overflow <= overflow_set | (overflow & ~overflow_clear);
      idle <= ~buffers_busy & ~traceback_busy & output_empty & ~decoder_busy;
    end
  end

  // well counts
  clock_gate count_gate (
    .clock       (clock),
    .enable      (well_completed | overflow_set),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      completed_count <= '0;
      truncated_count <= '0;
    end else begin
      completed_count <= completed_count + 16'(well_completed);
      truncated_count <= truncated_count + 16'(overflow_set);
    end
  end

  // register file
  always_comb begin
    entry_select = '0;
    entry_select[access_address[4:0]] = 1'b1;
  end

  for (genvar index = 0; index < 16; index++) begin : penalty_register
    logic        write_clock;
    logic [11:0] value;

    clock_gate write_gate (
      .clock       (clock),
      .enable      (penalty_write & entry_select[16 + index]),
      .test_enable (test_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= penalty_data;
      end
    end

    assign penalties[12 * index +: 12] = value;
  end

  for (genvar index = 0; index < 32; index++) begin : order_register
    logic       write_clock;
    logic [1:0] value;

    clock_gate write_gate (
      .clock       (clock),
      .enable      ((index < 16 ? order_write_low : order_write_high) & entry_select[index]),
      .test_enable (test_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= index < 16 ? order_data_low : order_data_high;
      end
    end

    assign flow_order[2 * index +: 2] = value;
  end

  for (genvar index = 0; index < 32; index++) begin : phred_register
    logic       write_clock;
    logic [5:0] value;

    clock_gate write_gate (
      .clock       (clock),
      .enable      ((index < 16 ? phred_write_low : phred_write_high) & entry_select[index]),
      .test_enable (test_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= index < 16 ? phred_data_low : phred_data_high;
      end
    end

    assign phred[6 * index +: 6] = value;
  end

  // read select
  always_comb begin
    penalty_value = '0;
    order_value = '0;
    phred_value = '0;
    for (int index = 0; index < 16; index++) begin
      penalty_value |= {12{entry_select[16 + index]}} & penalties[12 * index +: 12];
    end
    for (int index = 0; index < 32; index++) begin
      order_value |= {2{entry_select[index]}} & flow_order[2 * index +: 2];
      phred_value |= {6{entry_select[index]}} & phred[6 * index +: 6];
    end
  end

  // the address is held through the access, so the count select needs no strobe register
  assign read_well_count = stage[1] & in_well_count & ~access_write;

  assign register_value = ({32{read_control}} & {31'd0, enable})
                        | ({32{read_status}} & {29'd0, partial, overflow, idle})
                        | ({32{read_info}} & {24'd0, 4'(REVISION), 4'(ACS_LANES)})
                        | ({32{read_well_count}} & {truncated_count, completed_count})
                        | ({32{read_penalty}} & {20'd0, penalty_value})
                        | ({32{read_order}} & {30'd0, order_value})
                        | ({32{read_phred}} & {26'd0, phred_value});

  // answer, replaced by the table word when the table read returns
  // the strobes are low by then, so the sources are merged with an or rather than a mux whose
  // select would load one flop with every answer bit
  assign table_capture = stage[4] & table_read;

  clock_gate read_gate (
    .clock       (clock),
    .enable      (stage[1] | table_capture),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_read_data <= '0;
    end else begin
      access_read_data <= register_value | ({32{table_capture}} & table_read_data);
    end
  end

`ifndef SYNTHESIS
  // the reset synchronizer starts from an unknown value, so reset_n can read high before
  // the block has ever been reset. the check waits for the first reset. scan shift, and
  // the capture cycles after it, leave every register arbitrary, so the check also rests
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

  decoder_with_buffer: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen || test_enable || shifted)
    decoder_busy |-> buffers_busy)
    else $error("decoder busy with no buffer busy");
`endif

endmodule
