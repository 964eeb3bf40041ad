--- a/rtl/basecaller.sv
+++ b/rtl/basecaller.sv
@@ -64,6 +64,7 @@
   logic [31:0]            table_read_data;
 
   logic                   overflow_set;
+  logic                   well_completed;
   logic                   partial;
   logic                   buffers_busy;
   logic                   output_empty;
@@ -195,6 +196,7 @@
     .access_read_data  (access_read_data),
     .access_error      (access_error),
     .overflow_set      (overflow_set),
+    .well_completed    (well_completed),
     .partial           (partial),
     .buffers_busy      (buffers_busy),
     .output_empty      (output_empty),
@@ -344,7 +346,8 @@
     .m_axis_tvalid   (m_axis_tvalid),
     .m_axis_tlast    (m_axis_tlast),
     .m_axis_tready   (m_axis_tready),
-    .output_empty    (output_empty)
+    .output_empty    (output_empty),
+    .well_completed  (well_completed)
   );
 
 endmodule
--- a/rtl/call_output.sv
+++ b/rtl/call_output.sv
@@ -13,7 +13,8 @@
   output logic        m_axis_tvalid,
   output logic        m_axis_tlast,
   input  logic        m_axis_tready,
-  output logic        output_empty
+  output logic        output_empty,
+  output logic        well_completed
 );
 
   localparam int ENTRIES = 4;
@@ -48,6 +49,8 @@
   logic               push;
   logic               pop;
 
+  logic               completion_clock;
+
   // drain reader
   // a beat takes its credit at the read of its even flow, so the odd read never waits
   assign drain_read = drain_ready & (drain_flow[0] | (credits != 3'd0));
@@ -238,6 +241,22 @@
     end
   end
 
+  // a well's last beat leaving, registered here because the count sits across the die
+  clock_gate completion_gate (
+    .clock       (clock),
+    .enable      ((fifo_valid[0] & fifo_last[0]) | well_completed),
+    .test_enable (test_enable),
+    .gated_clock (completion_clock)
+  );
+
+  always_ff @(posedge completion_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      well_completed <= 1'b0;
+    end else begin
+      well_completed <= pop & fifo_last[0];
+    end
+  end
+
   fifo_no_overrun: assert property (@(posedge clock)
     ~push | ~shifted_valid[ENTRIES - 1]);
 
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -1,5 +1,6 @@
 module config_regs #(
-  parameter int ACS_LANES = 4
+  parameter int ACS_LANES = 4,
+  parameter int REVISION = 1
 ) (
   input  logic         clock,
   input  logic         reset_n,
@@ -12,6 +13,7 @@
   output logic [31:0]  access_read_data,
   output logic         access_error,
   input  logic         overflow_set,
+  input  logic         well_completed,
   input  logic         partial,
   input  logic         buffers_busy,
   input  logic         output_empty,
@@ -37,6 +39,7 @@
   logic        in_control;
   logic        in_status;
   logic        in_info;
+  logic        in_well_count;
   logic        in_penalty;
   logic        in_order;
   logic        in_phred;
@@ -60,6 +63,7 @@
   logic        read_penalty;
   logic        read_order;
   logic        read_phred;
+  logic        read_well_count;
 
   logic        decode_clock;
   logic        table_read;
@@ -77,10 +81,15 @@
   logic        table_capture;
   logic        read_clock;
 
+  logic        count_clock;
+  logic [15:0] completed_count;
+  logic [15:0] truncated_count;
+
   // address decode
   assign in_control = access_address == 12'h000;
   assign in_status = access_address == 12'h001;
   assign in_info = access_address == 12'h002;
+  assign in_well_count = access_address == 12'h003;
   assign in_penalty = access_address[11:4] == 8'h01;
   assign in_order = access_address[11:5] == 7'h01;
   assign in_phred = access_address[11:5] == 7'h02;
@@ -88,8 +97,8 @@
 
   // access rules
   assign guarded = in_penalty | in_order | in_phred | in_table;
-  assign refused = ~(in_control | in_status | in_info | guarded)
-                 | (in_info & access_write)
+  assign refused = ~(in_control | in_status | in_info | in_well_count | guarded)
+                 | ((in_info | in_well_count) & access_write)
                  | (guarded & (enable | ~idle));
   assign write_accepted = access_valid & ~refused & access_write;
   assign read_accepted = access_valid & ~refused & ~access_write;
@@ -194,6 +203,24 @@
     end
   end
 
+  // well counts
+  clock_gate count_gate (
+    .clock       (clock),
+    .enable      (well_completed | overflow_set),
+    .test_enable (test_enable),
+    .gated_clock (count_clock)
+  );
+
+  always_ff @(posedge count_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      completed_count <= '0;
+      truncated_count <= '0;
+    end else begin
+      completed_count <= completed_count + 16'(well_completed);
+      truncated_count <= truncated_count + 16'(overflow_set);
+    end
+  end
+
   // register file
   always_comb begin
     entry_select = '0;
@@ -280,9 +307,13 @@
     end
   end
 
+  // the address is held through the access, so the count select needs no strobe register
+  assign read_well_count = stage[1] & in_well_count & ~access_write;
+
   assign register_value = ({32{read_control}} & {31'd0, enable})
                         | ({32{read_status}} & {29'd0, partial, overflow, idle})
-                        | ({32{read_info}} & {28'd0, 4'(ACS_LANES)})
+                        | ({32{read_info}} & {24'd0, 4'(REVISION), 4'(ACS_LANES)})
+                        | ({32{read_well_count}} & {truncated_count, completed_count})
                         | ({32{read_penalty}} & {20'd0, penalty_value})
                         | ({32{read_order}} & {30'd0, order_value})
                         | ({32{read_phred}} & {26'd0, phred_value});
