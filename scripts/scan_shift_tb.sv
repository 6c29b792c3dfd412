`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam real HALF_PERIOD = 5.0;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // both clocks at the tester's 10 ns, in phase
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_fe = ~clk_fe;

  int length [CHAINS];
  int longest;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // new bits go in after each falling edge; after shift k, scan_out shows the bit sent
    // before shift k - length, inverted once for each flop, since the chains run from QN to SI
    for (int shift = 0; shift < longest + EXTRA; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] && length[chain] > 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][shift - length[chain]] ^ length[chain][0])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || compared[chain] < EXTRA || wrong[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong: FAIL", chain, length[chain], wrong[chain], compared[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through: pass", chain, length[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d chains do not shift", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
