module trs_coef_scoreboard
  import trs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        ready,
  input  logic [63:0] data,
  input  logic        last,
  input  longint      core_cycle
);

  bit [63:0] expected[$];
  int expected_lines[$];
  int set_index = 0;
  int word_index = 0;
  int sets_received = 0;
  longint words_received = 0;
  longint first_valid_cycles[$];
  bit first_valid_seen = 1'b0;

  function automatic void expect_words(const ref bit [63:0] words[$], const ref int lines[$]);
    foreach (words[i]) begin
      expected.push_back(words[i]);
      expected_lines.push_back(lines[i]);
    end
  endfunction

  function automatic void discard();
    expected.delete();
    expected_lines.delete();
    word_index = 0;
    first_valid_seen = 1'b0;
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic string describe();
    if (expected.size() == 0) return $sformatf("nothing outstanding, %0d sets received", sets_received);
    return $sformatf("%0d words outstanding, next is set %0d word %0d (expected_coef.txt line %0d), waiting on coef_valid",
                     expected.size(), set_index, word_index, expected_lines[0]);
  endfunction

  always @(negedge rst_n) discard();

  always @(posedge clk) begin
    bit [63:0] want;
    int line;
    if (rst_n) begin
      if (valid === 1'b1 && word_index == 0 && !first_valid_seen) begin
        first_valid_cycles.push_back(core_cycle);
        first_valid_seen = 1'b1;
      end
      if (valid === 1'b1 && ready) begin
        words_received++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected coefficient word %h (set %0d word %0d)", data, set_index, word_index));
        end else begin
          want = expected.pop_front();
          line = expected_lines.pop_front();
          if (data !== want) begin
            fail($sformatf("coefficient set %0d word %0d is %h, expected %h (expected_coef.txt line %0d)",
                           set_index, word_index, data, want, line));
          end
        end
        if (last !== (word_index == COEF_SET_WORDS - 1)) begin
          fail($sformatf("coef_last is %b on word %0d of set %0d", last, word_index, set_index));
        end
        if (last === 1'b1 || word_index == COEF_SET_WORDS - 1) begin
          word_index = 0;
          set_index++;
          sets_received++;
          first_valid_seen = 1'b0;
        end else begin
          word_index++;
        end
      end
    end
  end

endmodule
