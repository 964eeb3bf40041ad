diff --git a/tb/basecaller_tb.sv b/tb/basecaller_tb.sv
index e904a17..37464ec 100644
--- a/tb/basecaller_tb.sv
+++ b/tb/basecaller_tb.sv
@@ -12,6 +12,7 @@ module basecaller_tb;
   localparam logic [11:0] CONTROL = 12'h000;
   localparam logic [11:0] STATUS = 12'h001;
   localparam logic [11:0] INFO = 12'h002;
+  localparam logic [11:0] WELL_COUNT = 12'h003;
   localparam logic [11:0] PENALTY = 12'h010;
   localparam logic [11:0] FLOW_ORDER = 12'h020;
   localparam logic [11:0] PHRED = 12'h040;
@@ -22,6 +23,14 @@ module basecaller_tb;
   localparam logic [31:0] OVERFLOW = 32'h2;
   localparam logic [31:0] PARTIAL = 32'h4;
 
+  // the patched design of release 1.2 is built with REVISION=1
+`ifdef REVISION
+  localparam int REVISION = `REVISION;
+`else
+  localparam int REVISION = 0;
+`endif
+  localparam logic [31:0] INFO_VALUE = {24'h0, 4'(REVISION), 4'(ACS_LANES)};
+
   string test = "workload";
   real period_ns = 8.47;
   real half_period = 4.235;
@@ -537,7 +546,7 @@ module basecaller_tb;
     reg_write(TABLE_0 + 9, 32'h1234_5678, 1'b1);
     reg_read(TABLE_0 + 9, 32'h0, 1'b1);
     reg_read(TABLE_1 + 12'h07f, 32'h0, 1'b1);
-    reg_read(INFO, ACS_LANES);
+    reg_read(INFO, INFO_VALUE);
   endtask
 
   task automatic table_halves(input logic [11:0] address);
@@ -562,7 +571,7 @@ module basecaller_tb;
     first_count = master.settled_accesses;
     for (int wait_cycles = 4; wait_cycles < 20; wait_cycles++) begin
       repeat (wait_cycles) @(posedge cfg_clk);
-      reg_read(INFO, ACS_LANES);
+      reg_read(INFO, INFO_VALUE);
     end
     if (master.settled_accesses - first_count != 16) begin
       fail($sformatf("%0d of 16 reads were raised once the port was ready", master.settled_accesses - first_count));
@@ -574,12 +583,17 @@ module basecaller_tb;
 
     reg_read(CONTROL, 32'h0);
     reg_read(STATUS, IDLE);
-    reg_read(INFO, ACS_LANES);
+    reg_read(INFO, INFO_VALUE);
     check_shadow(PENALTY, PHRED + 31);
 
     reg_write(INFO, 32'h0000_0007, 1'b1);
-    reg_read(INFO, ACS_LANES);
+    reg_read(INFO, INFO_VALUE);
     foreach (unmapped[n]) begin
+      if (REVISION >= 1 && unmapped[n] == WELL_COUNT) begin
+        reg_read(WELL_COUNT, 32'h0);
+        reg_write(WELL_COUNT, 32'hffff_ffff, 1'b1);
+        continue;
+      end
       reg_read(unmapped[n], 32'h0, 1'b1);
       reg_write(unmapped[n], 32'hffff_ffff, 1'b1);
     end
@@ -799,7 +813,7 @@ module basecaller_tb;
       fail($sformatf("first STATUS after core reset %08h reg_err %b, expected %08h", read_data, error, IDLE));
     end
     reg_read(CONTROL, 32'h0);
-    reg_read(INFO, ACS_LANES);
+    reg_read(INFO, INFO_VALUE);
     check_shadow(PENALTY, PHRED + 31);
 
     for (int trial = 0; trial < 12; trial++) begin
@@ -888,7 +902,7 @@ module basecaller_tb;
                      next_address, master.last_latency, CFG_RECOVERY_MIN));
     end
     if (next_address == INFO) begin
-      want = ACS_LANES;
+      want = INFO_VALUE;
     end else if (next_address == CONTROL) begin
       want = {31'h0, ~enable_known_off};
     end else begin
@@ -935,6 +949,344 @@ module basecaller_tb;
     finish_run(IDLE);
   endtask
 
+  // well counts of release 1.2
+
+  localparam real CFG_PERIOD = 20.0;
+  localparam real EDGE_CLEARANCE = 2.0;
+  localparam int PORT_READY_CYCLES = 6;
+  localparam int SAMPLING_EDGE = 5;
+  localparam int COMPLETED_DELAY = 1;
+  localparam int TRUNCATED_DELAY = 2;
+  localparam int TIMED_LATENCY = 8;
+  localparam int SINK_HELD = 1000000;
+
+  logic        completed_sampled = 1'b0;
+  logic        beat_in_sampled = 1'b0;
+  logic        last_in_sampled = 1'b0;
+  logic [15:0] seen_completed = '0;
+  logic [15:0] seen_truncated = '0;
+  logic [8:0]  seen_rule = '0;
+  logic [1:0]  completion_delay = '0;
+  logic [1:0]  truncation_delay = '0;
+  realtime     completed_time = 0.0;
+  realtime     truncated_time = 0.0;
+  realtime     core_edge_time = 0.0;
+
+  // 128-beat rule over accepted s_axis beats, as {closed by the rule, dropping, beats of the well}
+  function automatic logic [8:0] after_beat(input logic [8:0] rule, input logic last);
+    if (rule[7]) begin
+      return {1'b0, !last, 7'd0};
+    end
+    if (last) begin
+      return '0;
+    end
+    if (rule[6:0] == 7'd127) begin
+      return {2'b11, 7'd0};
+    end
+    return {2'b00, rule[6:0] + 7'd1};
+  endfunction
+
+  always @(negedge core_clk) begin
+    completed_sampled <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
+    beat_in_sampled <= s_axis_tvalid && s_axis_tready;
+    last_in_sampled <= s_axis_tlast;
+  end
+
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+  end
+
+  // counts as the pins show them, delayed from the TLAST transfer and from the 128th beat
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      seen_completed = '0;
+      seen_truncated = '0;
+      seen_rule = '0;
+      completion_delay = '0;
+      truncation_delay = '0;
+    end else begin
+      if (completion_delay[COMPLETED_DELAY - 1]) begin
+        seen_completed++;
+        completed_time = $realtime;
+      end
+      if (truncation_delay[TRUNCATED_DELAY - 1]) begin
+        seen_truncated++;
+        truncated_time = $realtime;
+      end
+      completion_delay = {completion_delay[0], completed_sampled};
+      truncation_delay = {truncation_delay[0], 1'b0};
+      if (beat_in_sampled) begin
+        seen_rule = after_beat(seen_rule, last_in_sampled);
+        truncation_delay[0] = seen_rule[8];
+      end
+    end
+  end
+
+  function automatic logic [31:0] seen_counts();
+    return {seen_truncated, seen_completed};
+  endfunction
+
+  function automatic logic counts_between(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high);
+    return value[15:0] >= low[15:0] && value[15:0] <= high[15:0] &&
+           value[31:16] >= low[31:16] && value[31:16] <= high[31:16];
+  endfunction
+
+  // totals of the loaded case files
+  task automatic case_counts(output logic [31:0] counts);
+    logic [8:0] rule;
+    counts = '0;
+    rule = '0;
+    for (int n = 0; n < sink.count; n++) begin
+      counts[15:0] += 16'(sink.expected[n][32]);
+    end
+    for (int n = 0; n < source.count; n++) begin
+      rule = after_beat(rule, source.beats[n][64]);
+      counts[31:16] += 16'(rule[8]);
+    end
+  endtask
+
+  // a read at an unknown edge must lie between the counts at its request and at its answer
+  task automatic read_counts_between(output logic [31:0] value);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic error;
+    low = seen_counts();
+    reg_access(1'b0, WELL_COUNT, 32'h0, value, error);
+    high = seen_counts();
+    if (error || !counts_between(value, low, high)) begin
+      fail($sformatf("WELL_COUNT read %08h reg_err %b, expected %08h to %08h", value, error, low, high));
+    end
+  endtask
+
+  task automatic reads_until_pause();
+    logic [31:0] value;
+    while (!source.paused) begin
+      read_counts_between(value);
+      repeat (150) @(posedge core_clk);
+    end
+    repeat (20) @(posedge core_clk);
+  endtask
+
+  // sink held with the TLAST beat of a well waiting on m_axis
+  task automatic hold_at_well_end();
+    sink.stall_left = SINK_HELD;
+    repeat (2) @(posedge core_clk);
+    forever begin
+      @(negedge core_clk);
+      if (sink.done()) begin
+        fail("no well left to hold at the sink");
+        return;
+      end
+      if (m_axis_tvalid && sink.expected[sink.index][32]) begin
+        return;
+      end
+      if (m_axis_tvalid) begin
+        @(posedge core_clk);
+        #1 sink.stall_left = 0;
+        @(posedge core_clk);
+        #1 sink.stall_left = SINK_HELD;
+        @(posedge core_clk);
+      end
+    end
+  endtask
+
+  // a read samples WELL_COUNT at the fifth core_clk edge after the cfg_clk edge that takes its
+  // request. that cfg_clk edge is chosen 2 ns clear of core_clk edges, so the synchronizer
+  // cannot resolve late, and the change is placed at the sampling edge or at the one before
+  task automatic timed_count_read(input logic truncating, input logic at_sampling);
+    realtime edge_times [SAMPLING_EDGE + 1];
+    realtime change_time;
+    real since_edge;
+    int change_edge;
+    int transfer_edge;
+    logic [31:0] want;
+    logic [31:0] read_data;
+    logic error;
+    logic abandoned;
+    string count_name;
+    string placement;
+
+    count_name = truncating ? "TRUNCATED" : "COMPLETED";
+    placement = "its sampling edge";
+    if (!at_sampling) begin
+      placement = "the edge before its sampling edge";
+    end
+    change_edge = at_sampling ? SAMPLING_EDGE : SAMPLING_EDGE - 1;
+    transfer_edge = change_edge - (truncating ? TRUNCATED_DELAY : COMPLETED_DELAY);
+    want = '0;
+
+    repeat (PORT_READY_CYCLES) @(posedge cfg_clk);
+    do begin
+      @(posedge cfg_clk);
+      since_edge = $realtime + CFG_PERIOD - core_edge_time;
+      while (since_edge >= period_ns) begin
+        since_edge -= period_ns;
+      end
+    end while (since_edge < EDGE_CLEARANCE || since_edge > period_ns - EDGE_CLEARANCE);
+    #1;
+
+    fork
+      master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, read_data, error, abandoned);
+      begin
+        @(posedge cfg_clk);
+        edge_times[0] = $realtime;
+        for (int edge_index = 0; edge_index <= SAMPLING_EDGE; edge_index++) begin
+          if (edge_index > 0) begin
+            @(posedge core_clk);
+            edge_times[edge_index] = $realtime;
+            #1;
+          end
+          if (edge_index == transfer_edge - 2) begin
+            if (truncating) begin
+              source.resume();
+            end else begin
+              sink.stall_left = 0;
+            end
+          end
+          if (!truncating && edge_index == transfer_edge - 1) begin
+            sink.stall_left = SINK_HELD;
+          end
+          if (edge_index == SAMPLING_EDGE - 1) begin
+            @(negedge core_clk);
+            want = seen_counts();
+          end
+        end
+      end
+    join
+
+    change_time = truncating ? truncated_time : completed_time;
+    if (change_time != edge_times[change_edge]) begin
+      fail($sformatf("%s change not placed at edge %0d after the request was taken", count_name, change_edge));
+    end else if (abandoned || master.last_latency != TIMED_LATENCY) begin
+      fail($sformatf("timed WELL_COUNT read acknowledged after %0d cfg_clk cycles, expected %0d",
+                     master.last_latency, TIMED_LATENCY));
+    end else if (error || read_data !== want) begin
+      fail($sformatf("WELL_COUNT read with %s changing at %s gave %08h reg_err %b, expected %08h",
+                     count_name, placement, read_data, error, want));
+    end else begin
+      $display("INFO WELL_COUNT %08h with %s changing at %s, now %08h",
+               read_data, count_name, placement, seen_counts());
+    end
+  endtask
+
+  // one-cycle cfg reset cutting a read, then a read raised as it ends
+  task automatic cut_count_read(input int offset);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] read_data;
+    logic error;
+    logic abandoned;
+    low = seen_counts();
+    fork
+      master.access(1'b0, WELL_COUNT, 32'h0, 1'b0, read_data, error, abandoned);
+      begin
+        wait (master.outstanding);
+        repeat (offset) @(posedge cfg_clk);
+        cfg_reset_pulse();
+      end
+    join
+    high = seen_counts();
+    if (!abandoned && (error || !counts_between(read_data, low, high))) begin
+      fail($sformatf("WELL_COUNT read before a cfg reset gave %08h reg_err %b, expected %08h to %08h",
+                     read_data, error, low, high));
+    end
+
+    low = seen_counts();
+    master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, read_data, error, abandoned);
+    high = seen_counts();
+    if (master.last_latency < CFG_RECOVERY_MIN) begin
+      fail($sformatf("WELL_COUNT read raised as a cfg reset ended acknowledged after %0d cfg_clk cycles, before %0d",
+                     master.last_latency, CFG_RECOVERY_MIN));
+    end
+    if (abandoned || error || !counts_between(read_data, low, high)) begin
+      fail($sformatf("WELL_COUNT read after a cfg reset cut a read at cfg cycle %0d gave %08h reg_err %b, expected %08h to %08h",
+                     offset, read_data, error, low, high));
+    end
+  endtask
+
+  task automatic run_well_count();
+    logic [31:0] value;
+    logic [31:0] want;
+    logic error;
+    logic abandoned;
+
+    if (REVISION != 1) begin
+      fail("run well_count needs the bench built with REVISION=1");
+      finish_run(IDLE);
+    end
+
+    reg_read(INFO, INFO_VALUE);
+    reg_read(WELL_COUNT, 32'h0);
+    reg_write(WELL_COUNT, 32'h0001_0001, 1'b1);
+    reg_read(WELL_COUNT, 32'h0);
+
+    // both counts moving, then a core reset in mid-traffic and a read in the first cycle after it
+    load_config("realistic_low");
+    set_enable(1'b1);
+    stream("well_count_1");
+    while (source.accepted < 1 + 8 + 16 + 130 + 25 || sink.wells < 2) begin
+      read_counts_between(value);
+      repeat (100) @(posedge core_clk);
+    end
+    read_counts_between(value);
+    if (seen_completed < 2 || seen_truncated != 1 || source.done()) begin
+      fail($sformatf("counts %08h and %0d of %0d beats before the core reset, expected 2 or more wells, one truncated",
+                     seen_counts(), source.accepted, source.count));
+    end
+    cut_traffic("", 6);
+    master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, value, error, abandoned);
+    if (abandoned || error || value !== 32'h0) begin
+      fail($sformatf("first WELL_COUNT after a core reset %08h reg_err %b, expected 0", value, error));
+    end
+    reg_read(STATUS, IDLE);
+    reg_read(INFO, INFO_VALUE);
+
+    // workload, with the two changes placed at and before the sampling edge of a read
+    load_config("realistic");
+    set_enable(1'b1);
+    stream("well_count_2");
+    reads_until_pause();
+    timed_count_read(1'b1, 1'b1);
+    reads_until_pause();
+    timed_count_read(1'b1, 1'b0);
+    hold_at_well_end();
+    timed_count_read(1'b0, 1'b1);
+    hold_at_well_end();
+    timed_count_read(1'b0, 1'b0);
+    sink.stall_left = 0;
+
+    // cfg resets in mid-traffic
+    for (int offset = 0; offset <= 12; offset += 4) begin
+      repeat (300) @(posedge core_clk);
+      cut_count_read(offset);
+    end
+
+    while (!(source.done() && sink.done())) begin
+      read_counts_between(value);
+      repeat (200) @(posedge core_clk);
+    end
+    wait_idle();
+    case_counts(want);
+    if (seen_counts() !== want) begin
+      fail($sformatf("pins gave counts %08h, the case files %08h", seen_counts(), want));
+    end
+    reg_read(WELL_COUNT, want);
+    $display("INFO WELL_COUNT %08h after the workload", want);
+
+    // refused writes, and a cfg reset alone with a read raised as it ends
+    reg_write(WELL_COUNT, 32'h0, 1'b1);
+    reg_write(WELL_COUNT, 32'hffff_ffff, 1'b1);
+    reg_read(WELL_COUNT, want);
+    repeat (PORT_READY_CYCLES) @(posedge cfg_clk);
+    cfg_reset_pulse();
+    master.access(1'b0, WELL_COUNT, 32'h0, 1'b1, value, error, abandoned);
+    if (abandoned || error || value !== want || master.last_latency < CFG_RECOVERY_MIN) begin
+      fail($sformatf("WELL_COUNT read raised as a cfg reset ended gave %08h reg_err %b after %0d cfg_clk cycles, expected %08h",
+                     value, error, master.last_latency, want));
+    end
+    finish_run(IDLE | OVERFLOW);
+  endtask
+
   // power-up reset
   // both pins fall before the first clock edge while test_mode bypasses the reset
   // synchronizers. a simulator applies an asynchronous reset only on its edge, and a
@@ -964,6 +1316,7 @@ module basecaller_tb;
       "overflow_and_disable": run_overflow_and_disable();
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
+      "well_count": run_well_count();
       default: begin
         $display("BENCH FAIL unknown test %s", test);
         $finish;
