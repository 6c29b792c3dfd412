--- rtl/hatvan_trs.sv
+++ rtl/hatvan_trs.sv
@@ -137,6 +137,8 @@
   logic        commit_req;
   logic        commit_done;
   logic        filters_valid;
+  logic        coef_held;
+  logic        report_held;
 
   logic [15:0] burst_count;
   logic [15:0] dropped_count;
@@ -323,6 +325,8 @@
     .design_running       (design_running),
     .history_valid        (history_valid),
     .filters_valid        (filters_valid),
+    .coef_held            (coef_held),
+    .report_held          (report_held),
     .burst_count          (burst_count),
     .dropped_count        (dropped_count),
     .sequence_error_count (sequence_error_count),
@@ -538,6 +542,7 @@
     .commit_req    (commit_req),
     .commit_done   (commit_done),
     .filters_valid (filters_valid),
+    .coef_held     (coef_held),
     .coef_valid    (coef_valid),
     .coef_ready    (coef_ready),
     .coef_data     (coef_data),
@@ -573,7 +578,8 @@
     .rpt_valid            (rpt_valid),
     .rpt_ready            (rpt_ready),
     .rpt_data             (rpt_data),
-    .rpt_last             (rpt_last)
+    .rpt_last             (rpt_last),
+    .report_held          (report_held)
   );
 
   trs_ctrl u_ctrl (
--- rtl/trs_cfg.sv
+++ rtl/trs_cfg.sv
@@ -15,6 +15,8 @@
   input  logic design_running,
   input  logic history_valid,
   input  logic filters_valid,
+  input  logic coef_held,
+  input  logic report_held,
   input  logic [15:0] burst_count,
   input  logic [15:0] dropped_count,
   input  logic [15:0] sequence_error_count,
@@ -324,7 +326,7 @@
   // readback
   logic [31:0] status_word;
 
-  assign status_word = {26'b0, filters_valid, history_valid, change_pending, design_running, burst_open, table_valid};
+  assign status_word = {24'b0, report_held, coef_held, filters_valid, history_valid, change_pending, design_running, burst_open, table_valid};
 
   always_comb begin
     rd_data = '0;
--- rtl/trs_coef.sv
+++ rtl/trs_coef.sv
@@ -9,6 +9,7 @@
   input  logic commit_req,
   output logic commit_done,
   output logic filters_valid,
+  output logic coef_held,
   output logic coef_valid,
   input  logic coef_ready,
   output logic [63:0] coef_data,
@@ -85,6 +86,15 @@
     end
   end
 
+  // sticky: a finished set waits while a word of the earlier one waits on the port
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      coef_held <= 1'b0;
+    end else if (commit_waiting && coef_valid && !coef_ready) begin
+      coef_held <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reading <= 1'b0;
--- rtl/trs_pkg.sv
+++ rtl/trs_pkg.sv
@@ -37,7 +37,7 @@
 
   // reset values of the writable registers
   localparam logic [15:0] ID_CODE = 16'h4854;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
   localparam logic [8:0] DEFAULT_NUM_RB = 9'd273;
   localparam logic [3:0] DEFAULT_NUM_LAGS = 4'd8;
   localparam logic [31:0] DEFAULT_TRS_POS = 32'h16_12_08_04;
--- rtl/trs_report.sv
+++ rtl/trs_report.sv
@@ -22,7 +22,8 @@
   output logic rpt_valid,
   input  logic rpt_ready,
   output logic [63:0] rpt_data,
-  output logic rpt_last
+  output logic rpt_last,
+  output logic report_held
 );
 
   localparam int DEPTH = 2;
@@ -169,4 +170,33 @@
     end
   end
 
+  // the word on the port belongs to a burst report; the flag reads this bit only when that word
+  // is a last one, which is a burst's when it is the third (word_index counts 0 to 2), and a
+  // skid word is a burst's last only behind the burst's middle word
+  logic port_burst;
+
+  always_ff @(posedge clk) begin
+    if (!rpt_valid || rpt_ready) begin
+      port_burst <= skid_valid ? !rpt_last : word_index[1];
+    end
+  end
+
+  // a word of a burst report has not left the port. count is 0, 1 or 2, and with two packets
+  // both entries are queued. A burst's word in the skid register always sits behind a queued
+  // burst or behind a word of the same burst on the port, so the skid register needs no term
+  logic burst_word_held;
+  logic queued_burst;
+
+  assign queued_burst = (count[0] && head_entry.is_burst) || (count[1] && (entries[0].is_burst || entries[1].is_burst));
+  assign burst_word_held = queued_burst || (rpt_valid && (!rpt_last || port_burst));
+
+  // sticky: a burst report is offered while an earlier one is still held
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      report_held <= 1'b0;
+    end else if (br_valid && burst_word_held) begin
+      report_held <= 1'b1;
+    end
+  end
+
 endmodule
