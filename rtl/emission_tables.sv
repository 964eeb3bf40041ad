module emission_tables (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic            issue_valid,
  input  logic [7:0]      issue_entry,
  input  logic            table_request,
  input  logic            table_write,
  input  logic            table_select,
  input  logic [7:0]      table_entry,
  input  logic            table_half,
  input  logic [31:0]     table_write_data,
  output logic [31:0]     table_read_data,
  output logic [1:0][63:0] table_data
);

  logic       select_clock;
  logic       table_read;

  assign table_read = table_request & ~table_write;

  for (genvar index = 0; index < 2; index++) begin : emission_table
    logic        access;
    logic        load;
    logic        store;
    logic        pin_enable;
    logic        pin_write;
    logic [7:0]  pin_address;
    logic [31:0] pin_data;
    logic [63:0] pin_mask;
    logic        address_clock;
    logic        data_clock;

    assign access = table_request & (table_select == index);
    assign load = issue_valid | access;
    assign store = access & table_write;

    // pin registers beside the macro
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        pin_enable <= 1'b0;
        pin_write <= 1'b0;
      end else begin
        pin_enable <= load;
        pin_write <= store;
      end
    end

    clock_gate address_gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock or negedge reset_n) begin
      if (!reset_n) begin
        pin_address <= '0;
      end else if (table_request) begin
        pin_address <= table_entry;
      end else begin
        pin_address <= issue_entry;
      end
    end

    clock_gate data_gate (
      .clock       (clock),
      .enable      (store),
      .test_enable (test_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        pin_data <= '0;
      end else begin
        pin_data <= table_write_data;
      end
    end

    // the half mask is held in four copies of 16 pins each
    for (genvar quarter = 0; quarter < 4; quarter++) begin : mask_copy
      (* keep *) logic mask_bit;

      (* keep *) always_ff @(posedge data_clock or negedge reset_n) begin
        if (!reset_n) begin
          mask_bit <= 1'b0;
        end else begin
          mask_bit <= (table_half == (quarter >= 2));
        end
      end

      assign pin_mask[16*quarter +: 16] = {16{mask_bit}};
    end

    sram_256x64 sram (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .enable      (pin_enable),
      .write       (pin_write),
      .address     (pin_address),
      .write_data  ({pin_data, pin_data}),
      .write_mask  (pin_mask),
      .read_data   (table_data[index])
    );
  end

  // register-port read select
  clock_gate select_gate (
    .clock       (clock),
    .enable      (table_read),
    .test_enable (test_enable),
    .gated_clock (select_clock)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : select_copy
    (* keep *) logic select_bit;
    (* keep *) logic half_bit;
    logic [63:0]     selected_word;

    (* keep *) always_ff @(posedge select_clock or negedge reset_n) begin
      if (!reset_n) begin
        select_bit <= 1'b0;
      end else begin
        select_bit <= table_select;
      end
    end

    (* keep *) always_ff @(posedge select_clock or negedge reset_n) begin
      if (!reset_n) begin
        half_bit <= 1'b0;
      end else begin
        half_bit <= table_half;
      end
    end

    assign selected_word = table_data[select_bit];
    assign table_read_data[16*copy +: 16] = selected_word[32*half_bit+16*copy +: 16];
  end

`ifndef SYNTHESIS
  // scan shift, and the capture cycles after it, leave every register arbitrary, so the
  // check rests from scan_en until the next reset
  bit shifted = 1'b0;
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shifted <= 1'b0;
    end else if (test_enable) begin
      shifted <= 1'b1;
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n || test_enable || shifted) !(table_request && issue_valid));
`endif

endmodule
