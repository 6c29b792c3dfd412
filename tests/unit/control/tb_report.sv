`timescale 1ns/1ps

module tb_report;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic br_valid = 1'b0;
  logic br_ready;
  logic [7:0] br_flags = '0;
  logic [15:0] burst_count = '0;
  logic [7:0] doppler_code = '0;
  logic [7:0] delay_code = '0;
  logic [15:0] mean_doppler = '0;
  logic [15:0] noise = '0;
  logic [15:0] dropped_count = '0;
  logic [15:0] sequence_error_count = '0;
  logic [15:0] clamp_count = '0;
  logic [15:0] low_power_count = '0;
  logic rb_valid = 1'b0;
  logic rb_ready;
  logic [7:0] rb_addr = '0;
  logic [31:0] rb_data = '0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic rpt_last;

  trs_report dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  typedef struct {
    logic [63:0] data;
    logic last;
  } word_t;

  word_t expected[$];
  int request_rate = 20;
  int stall_rate = 30;
  int long_stall = 0;
  int bursts_sent = 0;
  int readbacks_sent = 0;
  int both_at_once = 0;
  int full_seen = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic previous_last;

  always @(posedge clk) begin
    if (rst_n) begin
      // requests in the order in which they move, the burst report first
      if (br_valid && br_ready) begin
        expected.push_back('{{RPT_BURST, 8'h00, br_flags, 8'h00, burst_count, 16'h0000}, 1'b0});
        expected.push_back('{{8'h00, doppler_code, 8'h00, delay_code, mean_doppler, noise}, 1'b0});
        expected.push_back('{{dropped_count, sequence_error_count, clamp_count, low_power_count}, 1'b1});
        bursts_sent++;
      end
      if (rb_valid && rb_ready) begin
        expected.push_back('{{RPT_READBACK, rb_addr, 16'h0000, rb_data}, 1'b1});
        readbacks_sent++;
      end
      if (br_valid && br_ready && rb_valid && rb_ready) both_at_once++;
      if ((br_valid && !br_ready) || (rb_valid && !rb_ready)) full_seen++;

      // a held word stays unchanged until it moves
      if (previous_valid && !previous_ready && (!rpt_valid || rpt_data !== previous_data || rpt_last !== previous_last)) begin
        fail("report word changed before it moved");
      end
      if (rpt_valid && rpt_ready) begin
        word_t word;
        if (expected.size() == 0) begin
          fail("unexpected report word");
        end else begin
          word = expected.pop_front();
          if (rpt_data !== word.data || rpt_last !== word.last) begin
            fail($sformatf("report word %h last %b, expected %h last %b", rpt_data, rpt_last, word.data, word.last));
          end
        end
      end
      previous_valid = rpt_valid;
      previous_ready = rpt_ready;
      previous_data = rpt_data;
      previous_last = rpt_last;
    end

    // drivers hold a request until it moves
    if (!(br_valid && !br_ready)) begin
      br_valid <= ($urandom_range(0, 99) < request_rate);
      br_flags <= 8'($urandom_range(0, 31));
      burst_count <= 16'($urandom);
      doppler_code <= 8'($urandom);
      delay_code <= 8'($urandom);
      mean_doppler <= 16'($urandom);
      noise <= 16'($urandom);
      dropped_count <= 16'($urandom);
      sequence_error_count <= 16'($urandom);
      clamp_count <= 16'($urandom);
      low_power_count <= 16'($urandom);
    end
    if (!(rb_valid && !rb_ready)) begin
      rb_valid <= ($urandom_range(0, 99) < request_rate);
      rb_addr <= 8'($urandom);
      rb_data <= $urandom;
    end
    if (long_stall > 0) begin
      long_stall--;
      rpt_ready <= 1'b0;
    end else begin
      rpt_ready <= ($urandom_range(0, 99) >= stall_rate);
      if ($urandom_range(0, 499) == 0) long_stall = $urandom_range(20, 200);
    end
  end

  initial begin
    int cycles = 40000;
    if ($value$plusargs("cycles=%d", cycles)) ;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (cycles / 2) @(posedge clk);
    request_rate = 60;
    stall_rate = 10;
    repeat (cycles / 2) @(posedge clk);
    request_rate = 0;
    repeat (2000) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d report words never left", expected.size()));
    $display("bursts %0d, readbacks %0d, same cycle %0d, full cycles %0d", bursts_sent, readbacks_sent, both_at_once, full_seen);
    if (both_at_once == 0 || full_seen == 0) fail("a case was never reached");
    if (errors != 0) begin
      $display("tb_report FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_report PASSED");
    $finish;
  end

endmodule
