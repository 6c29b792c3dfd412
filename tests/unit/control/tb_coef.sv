`timescale 1ns/1ps

module tb_coef;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic cw_valid = 1'b0;
  logic [5:0] cw_addr = '0;
  logic [63:0] cw_data = '0;
  logic commit_req = 1'b0;
  logic commit_done;
  logic filters_valid;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [63:0] coef_data;
  logic coef_last;
  logic mem_ren;
  logic [6:0] mem_raddr;
  logic [63:0] mem_rdata;
  logic mem_wen;
  logic [6:0] mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;

  trs_coef dut (.*);

  trs_sram_128x64 u_mem (
    .clk   (clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata),
    .wmask (mem_wmask)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  localparam int SETS = 60;

  logic [63:0] set_words [SETS][COEF_WORDS];
  int sets_committed = 0;
  int sets_received = 0;
  int word_index = 0;
  int stall_rate = 20;
  int long_stall = 0;
  int waits_seen = 0;
  int cycle = 0;
  int set_start = 0;
  int shortest_set = 1000000;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic previous_last;

  // consumer
  always @(posedge clk) begin
    if (rst_n) begin
      if (previous_valid && !previous_ready && (!coef_valid || coef_data !== previous_data || coef_last !== previous_last)) begin
        fail("coefficient word changed before it moved");
      end
      cycle++;
      if (coef_valid && coef_ready && word_index == 0) set_start = cycle;
      if (coef_valid && coef_ready && word_index == COEF_WORDS - 1 && cycle - set_start + 1 < shortest_set) begin
        shortest_set = cycle - set_start + 1;
      end
      if (coef_valid && coef_ready) begin
        if (sets_received >= sets_committed) begin
          fail("coefficient word before its commit");
        end else begin
          if (coef_data !== set_words[sets_received][word_index]) begin
            fail($sformatf("set %0d word %0d is %h, expected %h", sets_received, word_index, coef_data, set_words[sets_received][word_index]));
          end
          if (coef_last !== (word_index == COEF_WORDS - 1)) fail("coef_last");
        end
        if (word_index == COEF_WORDS - 1) begin
          word_index = 0;
          sets_received++;
        end else begin
          word_index++;
        end
      end
      if (commit_done) begin
        // the set before must have left whole
        if (sets_received != sets_committed || word_index != 0) fail("commit before the previous set left");
        sets_committed++;
      end
      if (filters_valid !== (sets_committed != 0)) fail("filters_valid");
      previous_valid = coef_valid;
      previous_ready = coef_ready;
      previous_data = coef_data;
      previous_last = coef_last;
    end
    if (long_stall > 0) begin
      long_stall--;
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= ($urandom_range(0, 99) >= stall_rate);
      if ($urandom_range(0, 299) == 0) long_stall = $urandom_range(50, 400);
    end
  end

  // writer: one set in random order, then a commit, as the solver and the
  // sequencer do it; inputs change on the falling edge
  task automatic write_set(input int set);
    int order[COEF_WORDS];
    for (int index = 0; index < COEF_WORDS; index++) begin
      order[index] = index;
      set_words[set][index] = {8'(set), 8'(index), $urandom, 16'($urandom)};
    end
    order.shuffle();
    for (int index = 0; index < COEF_WORDS; index++) begin
      while ($urandom_range(0, 3) == 0) @(negedge clk);
      cw_valid = 1'b1;
      cw_addr = 6'(order[index]);
      cw_data = set_words[set][order[index]];
      @(negedge clk);
      cw_valid = 1'b0;
    end
    repeat ($urandom_range(0, 3)) @(negedge clk);
    commit_req = 1'b1;
    @(negedge clk);
    commit_req = 1'b0;
    while (!commit_done) begin
      @(negedge clk);
      if (!commit_done) waits_seen++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int set = 0; set < SETS; set++) begin
      if (set == SETS / 2) stall_rate = 0;
      write_set(set);
    end
    stall_rate = 0;
    long_stall = 0;
    repeat (2000) @(posedge clk);
    $display("sets committed %0d, received %0d, cycles a commit waited %0d, shortest set %0d cycles", sets_committed, sets_received, waits_seen, shortest_set);
    if (sets_received != SETS || sets_committed != SETS) fail("sets lost");
    if (waits_seen < 1000) fail("commits never waited for a stalled stream");
    if (errors != 0) begin
      $display("tb_coef FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_coef PASSED");
    $finish;
  end

endmodule
