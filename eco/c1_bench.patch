--- tb/trs_tb_pkg.sv
+++ tb/trs_tb_pkg.sv
@@ -28,6 +28,18 @@
   localparam int STATUS_BURST_OPEN = 1;
   localparam int STATUS_HISTORY_VALID = 4;
   localparam int STATUS_FILTERS_VALID = 5;
+  localparam int STATUS_COEF_HELD = 6;
+  localparam int STATUS_REPORT_HELD = 7;
+
+  // revision C1
+  localparam bit [7:0] ID_VERSION = 8'h02;
+  localparam bit [15:0] ID_CODE = 16'h4854;
+
+  // downstream readies held by a stimulus: coef_ready low, rpt_ready low, or rpt_ready low
+  // for STALL_RUN_MAX cycles in every STALL_RUN_MAX + 1
+  localparam int HOLD_COEF = 1;
+  localparam int HOLD_REPORT = 2;
+  localparam int HOLD_STALLS = 4;
 
   localparam int FLAG_DESIGNED = 0;
   localparam int FLAG_CANCELLED = 2;
@@ -56,7 +68,8 @@
   typedef enum int {
     FE_WORD,
     FE_IDLE,
-    FE_WAIT
+    FE_WAIT,
+    FE_HOLD
   } fe_kind_e;
 
   typedef struct {
@@ -348,6 +361,10 @@
         ok = parse_count(tokens[1], count);
         item.kind = tokens[0] == "I" ? FE_IDLE : FE_WAIT;
         item.count = count;
+      end else if (tokens[0] == "H" && tokens.size() == 2) begin
+        ok = parse_count(tokens[1], count) && count < 8;
+        item.kind = FE_HOLD;
+        item.count = count;
       end
       if (!ok) begin
         fail($sformatf("%s line %0d cannot be parsed", path, numbers[i]));
--- tb/trs_fe_driver.sv
+++ tb/trs_fe_driver.sv
@@ -23,6 +23,9 @@
   int gap_max = 1;
   tb_random rng;
 
+  // downstream readies that the stimulus holds, set as the driver reaches the item
+  bit [2:0] holds = '0;
+
   // accepted words
   longint accepted_words = 0;
   int last_item = -1;
@@ -163,6 +166,10 @@
           end
           position++;
         end
+        FE_HOLD: begin
+          holds = item.count[2:0];
+          position++;
+        end
         default: begin
           if (gap_percent > 0 && !gap_decided) begin
             gap_decided = 1'b1;
--- tb/trs_stream_sink.sv
+++ tb/trs_stream_sink.sv
@@ -8,11 +8,14 @@
   input  logic        valid,
   output logic        ready,
   input  logic [63:0] data,
-  input  logic        last
+  input  logic        last,
+  input  logic        held,
+  input  logic        slow
 );
 
   int stall_percent = 0;
   int stall_left = 0;
+  int stall_phase = 0;
   tb_random rng;
   longint transfers = 0;
 
@@ -67,7 +70,12 @@
     if (rst_n && valid === 1'b1 && ready) transfers++;
 
     // ready for the next cycle
-    if (stall_percent == 0) begin
+    stall_phase = slow ? (stall_phase + 1) % (STALL_RUN_MAX + 1) : 0;
+    if (held) begin
+      ready <= 1'b0;
+    end else if (slow) begin
+      ready <= stall_phase == 0;
+    end else if (stall_percent == 0) begin
       ready <= 1'b1;
     end else if (stall_left > 0) begin
       stall_left--;
--- tb/hatvan_trs_tb.sv
+++ tb/hatvan_trs_tb.sv
@@ -43,6 +43,15 @@
   int reports_received;
   int readback_requests;
 
+  // readies that the stimulus holds
+  logic coef_held;
+  logic rpt_held;
+  logic rpt_slow;
+
+  assign coef_held = u_fe.holds[0];
+  assign rpt_held = u_fe.holds[1];
+  assign rpt_slow = u_fe.holds[2];
+
   hatvan_trs dut (
     .clk_core   (clk_core),
     .clk_fe     (clk_fe),
@@ -85,7 +94,9 @@
     .valid (coef_valid),
     .ready (coef_ready),
     .data  (coef_data),
-    .last  (coef_last)
+    .last  (coef_last),
+    .held  (coef_held),
+    .slow  (1'b0)
   );
 
   trs_stream_sink #(.NAME("rpt")) u_rpt_sink (
@@ -94,7 +105,9 @@
     .valid (rpt_valid),
     .ready (rpt_ready),
     .data  (rpt_data),
-    .last  (rpt_last)
+    .last  (rpt_last),
+    .held  (rpt_held),
+    .slow  (rpt_slow)
   );
 
   trs_coef_scoreboard u_coef_sb (
@@ -307,7 +320,17 @@
     rst_fe_n = 1'b1;
   endtask
 
-  // case files
+  // case files; C1's reports, where they differ from the other revisions', stand in the folder c1
+  function automatic string report_file(string name);
+    string path;
+    int fd;
+    path = {cases_dir, "/c1/", name, "/expected_report.txt"};
+    fd = $fopen(path, "r");
+    if (fd == 0) return {cases_dir, "/", name, "/expected_report.txt"};
+    $fclose(fd);
+    return path;
+  endfunction
+
   function automatic bit load_case(string name, ref fe_item_t items[$], ref bit [63:0] coef[$], ref int coef_lines[$],
                                    ref report_packet bursts[$], ref report_packet readbacks[$]);
     string folder;
@@ -315,7 +338,7 @@
     print_case({folder, "/case.txt"});
     if (!read_stimulus({folder, "/stimulus.txt"}, items)) return 1'b0;
     if (!read_expected_coef({folder, "/expected_coef.txt"}, coef, coef_lines)) return 1'b0;
-    if (!read_expected_report({folder, "/expected_report.txt"}, bursts, readbacks)) return 1'b0;
+    if (!read_expected_report(report_file(name), bursts, readbacks)) return 1'b0;
     if (items.size() == 0) begin
       fail($sformatf("%s/stimulus.txt holds no words", folder));
       return 1'b0;
@@ -534,7 +557,7 @@
       value = readings[int'(reset_probe_addresses[i])];
       want = reset_value(reset_probe_addresses[i]);
       if (reset_probe_addresses[i] == ADDR_ID) begin
-        if (value[31:4] != 28'h4854_010 || value[3:0] < MIN_LANES || value[3:0] > MAX_LANES) begin
+        if (value[31:4] != {ID_CODE, ID_VERSION, 4'h0} || value[3:0] < MIN_LANES || value[3:0] > MAX_LANES) begin
           fail($sformatf("%s: ID reads %h", scenario, value));
         end
       end else if (reset_probe_addresses[i] == ADDR_DROPPED) begin
@@ -608,7 +631,7 @@
     note($sformatf("%s, STATUS %h, DROPPED %0d, BURST_COUNT %0d", scenario, later[int'(ADDR_STATUS)],
                    later[int'(ADDR_DROPPED)], later[int'(ADDR_BURST_COUNT)]));
     status_mask = (32'h1 << STATUS_TABLE_VALID) | (32'h1 << STATUS_BURST_OPEN) | (32'h1 << STATUS_HISTORY_VALID)
-                  | (32'h1 << STATUS_FILTERS_VALID);
+                  | (32'h1 << STATUS_FILTERS_VALID) | (32'h1 << STATUS_COEF_HELD) | (32'h1 << STATUS_REPORT_HELD);
     status_want = earlier[int'(ADDR_STATUS)] & status_mask & ~(32'h1 << STATUS_BURST_OPEN);
     status_want[STATUS_TABLE_VALID] = table_valid;
     if ((later[int'(ADDR_STATUS)] & status_mask) != status_want) begin
@@ -921,6 +944,158 @@
     figure("reset_recovery_cycles", u_fe.recovery_max);
   endtask
 
+  // C1's stall flags. A burst report with four readbacks ahead of it and one behind was offered
+  // while reads arrived faster than the slowed port let them go, so readbacks filled the queue
+  localparam int NEAR_MISS_AHEAD = 4;
+
+  bit [7:0] status_address[$] = '{ADDR_STATUS};
+
+  // packets on the report port (B burst report, r readback) and burst ends at the front end (E)
+  byte port_events[$];
+  int burst_ends_seen = 0;
+  bit report_open = 1'b0;
+  bit [7:0] report_kind;
+
+  always @(posedge clk_core) begin
+    if (u_fe.burst_end_cycles.size() != burst_ends_seen) begin
+      burst_ends_seen = u_fe.burst_end_cycles.size();
+      port_events.push_back("E");
+    end
+    if (!rst_core_n) begin
+      report_open = 1'b0;
+    end else if (rpt_valid === 1'b1 && rpt_ready) begin
+      if (!report_open) report_kind = rpt_data[63:56];
+      report_open = rpt_last !== 1'b1;
+      if (!report_open) port_events.push_back(report_kind == REPORT_BURST ? "B" : "r");
+    end
+  end
+
+  // one case from a core reset, with every output checked
+  task automatic run_phase(string name);
+    fe_item_t items[$];
+    bit [63:0] coef[$];
+    int coef_lines[$];
+    report_packet bursts[$];
+    report_packet readbacks[$];
+    readings_t readings;
+    core_reset_pulse();
+    probe_after_reset(reset_probe_addresses, readings);
+    void'(check_reset_values($sformatf("core reset before %s", name), readings, 0));
+    flag_line($sformatf("core reset before %s", name), readings[int'(ADDR_STATUS)], 1'b0, 1'b0);
+    if (!load_case(name, items, coef, coef_lines, bursts, readbacks)) return;
+    expect_case(coef, coef_lines, bursts, readbacks, 0);
+    extend_deadline(items);
+    port_events.delete();
+    u_fe.start(items, reports_received);
+    wait_front_end();
+    wait_outputs();
+  endtask
+
+  function automatic void flag_line(string step, bit [31:0] status, bit coef_want, bit report_want);
+    note($sformatf("stall flags, %s: STATUS %h, COEF_HELD %b, REPORT_HELD %b", step, status,
+                   status[STATUS_COEF_HELD], status[STATUS_REPORT_HELD]));
+    if (status[STATUS_COEF_HELD] !== coef_want || status[STATUS_REPORT_HELD] !== report_want) begin
+      fail($sformatf("%s: COEF_HELD %b and REPORT_HELD %b, expected %b and %b", step, status[STATUS_COEF_HELD],
+                     status[STATUS_REPORT_HELD], coef_want, report_want));
+    end
+  endfunction
+
+  // the last STATUS that a case read back
+  function automatic bit [31:0] last_status(string step);
+    if (!u_rpt_sb.readback_values.exists(int'(ADDR_STATUS))) begin
+      fail($sformatf("%s: STATUS was not read back", step));
+      return '1;
+    end
+    return u_rpt_sb.readback_values[int'(ADDR_STATUS)];
+  endfunction
+
+  // readbacks that left before and after each burst report, counted from the burst's last word
+  task automatic check_near_miss();
+    int ahead;
+    int behind;
+    int reached;
+    int burst;
+    bit seen;
+    reached = 0;
+    burst = 0;
+    ahead = 0;
+    behind = 0;
+    seen = 1'b0;
+    for (int i = 0; i <= port_events.size(); i++) begin
+      if (i == port_events.size() || port_events[i] == "E") begin
+        if (seen) begin
+          burst++;
+          note($sformatf("near miss, burst %0d: %0d readbacks left before its report and %0d after it", burst, ahead, behind));
+          if (ahead >= NEAR_MISS_AHEAD && behind > 0) reached++;
+        end
+        ahead = 0;
+        behind = 0;
+        seen = 1'b0;
+      end else if (port_events[i] == "B") begin
+        seen = 1'b1;
+      end else if (seen) begin
+        behind++;
+      end else begin
+        ahead++;
+      end
+    end
+    if (reached == 0) begin
+      fail($sformatf("near miss: no burst report was offered inside a train of reads (%0d or more readbacks before it and one after)",
+                     NEAR_MISS_AHEAD));
+    end
+  endtask
+
+  // one flag at a time, each ready released before its STATUS read, and both flags read on either
+  // side of every core reset and of a front-end reset
+  task automatic run_flag_steps();
+    readings_t readings;
+    readings_t earlier;
+    readings_t later;
+
+    probe_now(status_address, readings);
+    flag_line("after the holds case", readings[int'(ADDR_STATUS)], 1'b0, 1'b0);
+
+    run_phase("c1/report_held");
+    flag_line("rpt_ready low across three bursts", last_status("rpt_ready low across three bursts"), 1'b0, 1'b1);
+
+    probe_now(state_probe_addresses, earlier);
+    fe_reset_pulse();
+    probe_after_reset(state_probe_addresses, later);
+    check_kept("front-end reset with REPORT_HELD set", earlier, later, 0, 0, 1'b1);
+    flag_line("front-end reset", later[int'(ADDR_STATUS)], 1'b0, 1'b1);
+
+    run_phase("c1/coef_held");
+    flag_line("coef_ready low across a design", last_status("coef_ready low across a design"), 1'b1, 1'b0);
+
+    run_phase("c1/near_miss");
+    check_near_miss();
+    flag_line("reads at a burst report under 8-cycle rpt_ready stalls",
+              last_status("reads at a burst report under 8-cycle rpt_ready stalls"), 1'b0, 1'b0);
+
+    core_reset_pulse();
+    probe_after_reset(reset_probe_addresses, readings);
+    void'(check_reset_values("core reset after the flag steps", readings, 0));
+    flag_line("core reset after the flag steps", readings[int'(ADDR_STATUS)], 1'b0, 1'b0);
+    quiet_window();
+  endtask
+
+  // at -36 dBFS the estimator keeps the sums' lowest bits, so the noise share and the taps show a
+  // bias of a few units in the products of one antenna
+  task automatic run_weak_step();
+    bit [31:0] noise;
+    int sets;
+    sets = u_coef_sb.sets_received;
+    run_phase("c1/weak");
+    if (!u_rpt_sb.readback_values.exists(int'(ADDR_DOPPLER_NOISE))) begin
+      fail("weak bursts: DOPPLER_NOISE was not read back");
+    end else begin
+      noise = u_rpt_sb.readback_values[int'(ADDR_DOPPLER_NOISE)];
+      note($sformatf("weak bursts at -36 dBFS: mean Doppler %0d, noise share 0x%04h, %0d coefficient sets",
+                     $signed(noise[31:16]), noise[15:0], u_coef_sb.sets_received - sets));
+    end
+    quiet_window();
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
@@ -941,7 +1116,15 @@
     case (test_name)
       "workload": run_case("workload", 1'b0);
       "backpressure": run_case("backpressure", 1'b1);
-      "config", "errors", "small", "uneven", "levels", "holds", "degenerate", "cancel", "lags": run_case(test_name, 1'b0);
+      "holds": begin
+        run_case("holds", 1'b0);
+        run_flag_steps();
+      end
+      "levels": begin
+        run_case("levels", 1'b0);
+        run_weak_step();
+      end
+      "config", "errors", "small", "uneven", "degenerate", "cancel", "lags": run_case(test_name, 1'b0);
       "resets": run_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
