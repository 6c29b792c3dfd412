`timescale 1ns/1ps

module xprop_tb;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [95:0] fe_data = '0;
  logic        fe_last = 1'b0;
  logic        coef_valid;
  logic        coef_ready = 1'b1;
  logic [63:0] coef_data;
  logic        coef_last;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [63:0] rpt_data;
  logic        rpt_last;

  hatvan_trs dut (.*);

  always #0.5555 clk_core = ~clk_core;
  always #1.01725 clk_fe = ~clk_fe;

  // the control outputs must be known once the resets have acted: from the fourth clk_fe
  // edge of reset, through the release and 200 clk_core cycles after it
  bit   checking = 1'b0;
  int   unknown = 0;
  int   samples = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown({coef_valid, coef_last, rpt_valid, rpt_last})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%t: coef_valid %b coef_last %b rpt_valid %b rpt_last %b", $realtime, coef_valid, coef_last, rpt_valid, rpt_last);
        end
      end
    end
  end

  always @(posedge clk_fe) begin
    if (checking && $isunknown(fe_ready)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t: fe_ready %b", $realtime, fe_ready);
      end
    end
  end

`ifdef XPROP_KNOWN
  // registers that a revision names, known from the same point
  always @(posedge clk_core) begin
    if (checking && $isunknown(`XPROP_KNOWN)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t: named registers %b", $realtime, `XPROP_KNOWN);
      end
    end
  end
`endif

  // resets, release and the check window
  initial begin
    repeat (4) @(posedge clk_fe);
    checking = 1'b1;
    repeat (8) @(posedge clk_fe);
    @(negedge clk_fe);
    rst_fe_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);
    if (unknown != 0 || samples == 0) begin
      $error("XPROP FAIL: %0d unknown control outputs in %0d samples", unknown, samples);
    end else begin
      $display("XPROP PASS: no unknown control output in %0d clk_core samples", samples);
    end
    $finish;
  end

endmodule
