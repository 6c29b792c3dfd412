`timescale 1ns / 1ps

module tb_chol;

  localparam int MAX_WORDS = 4096;
  localparam int CASE_TIMEOUT = 20000;
  localparam logic [7:0] MARK = 8'hC5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mat_wr_valid = 1'b0;
  logic [3:0] mat_wr_row = '0;
  logic [3:0] mat_wr_col = '0;
  logic [45:0] mat_wr_data = '0;
  logic mat_go = 1'b0;
  logic mat_size = 1'b0;
  logic rhs_wr_valid = 1'b0;
  logic rhs_wr_vec = 1'b0;
  logic [3:0] rhs_wr_index = '0;
  logic [45:0] rhs_wr_data = '0;
  logic rhs_go = 1'b0;
  logic rhs_go_vec = 1'b0;
  logic [6:0] rhs_go_tap = '0;
  logic [1:0] rhs_free;
  logic chol_idle;
  logic clamp_event;
  logic cw_valid;
  logic [5:0] cw_addr;
  logic [63:0] cw_data;
  logic [1:0] mtx_ren;
  logic [9:0] mtx_raddr;
  logic [91:0] mtx_rdata;
  logic [1:0] mtx_wen;
  logic [9:0] mtx_waddr;
  logic [91:0] mtx_wdata;
  logic [91:0] mtx_wmask;

  always #0.5555 clk = ~clk;

  trs_chol dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .mat_wr_valid (mat_wr_valid),
    .mat_wr_row   (mat_wr_row),
    .mat_wr_col   (mat_wr_col),
    .mat_wr_data  (mat_wr_data),
    .mat_go       (mat_go),
    .mat_size     (mat_size),
    .rhs_wr_valid (rhs_wr_valid),
    .rhs_wr_vec   (rhs_wr_vec),
    .rhs_wr_index (rhs_wr_index),
    .rhs_wr_data  (rhs_wr_data),
    .rhs_go       (rhs_go),
    .rhs_go_vec   (rhs_go_vec),
    .rhs_go_tap   (rhs_go_tap),
    .rhs_free     (rhs_free),
    .chol_idle    (chol_idle),
    .clamp_event  (clamp_event),
    .cw_valid     (cw_valid),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .mtx_ren      (mtx_ren),
    .mtx_raddr    (mtx_raddr),
    .mtx_rdata    (mtx_rdata),
    .mtx_wen      (mtx_wen),
    .mtx_waddr    (mtx_waddr),
    .mtx_wdata    (mtx_wdata),
    .mtx_wmask    (mtx_wmask)
  );

  trs_sram_32x46 u_matrix_mem0 (
    .clk   (clk),
`ifdef TRS_C0
    .test_enable (1'b0),
`endif
    .ren   (mtx_ren[0]),
    .raddr (mtx_raddr[4:0]),
    .rdata (mtx_rdata[45:0]),
    .wen   (mtx_wen[0]),
    .waddr (mtx_waddr[4:0]),
    .wdata (mtx_wdata[45:0]),
    .wmask (mtx_wmask[45:0])
  );

  trs_sram_32x46 u_matrix_mem1 (
    .clk   (clk),
`ifdef TRS_C0
    .test_enable (1'b0),
`endif
    .ren   (mtx_ren[1]),
    .raddr (mtx_raddr[9:5]),
    .rdata (mtx_rdata[91:46]),
    .wen   (mtx_wen[1]),
    .waddr (mtx_waddr[9:5]),
    .wdata (mtx_wdata[91:46]),
    .wmask (mtx_wmask[91:46])
  );

  logic [63:0] words [MAX_WORDS];
  string vectors;
  string mode;
  int seed;
  int reset_case;
  int errors = 0;
  longint cycle = 0;

  // case under test
  int case_number = 0;
  int case_size;
  int case_words;
  int case_first;
  bit checking = 1'b0;
  logic [63:0] got [48];
  bit got_valid [48];
  bit expect_valid [48];
  logic [63:0] expect_word [48];
  int clamps = 0;
  longint go_cycle;
  longint factor_end;
  longint last_tap;
  longint first_write;
  bit factor_seen;
  bit factoring = 1'b0;

  // register-file words written since the matrix began
  bit word_written [2][32];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // every read hits a word of the layout that was written for this matrix
  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 2; m++) begin
        if (mtx_ren[m] && !word_written[m][mtx_raddr[5 * m +: 5]]) begin
          $display("ERROR case %0d: read of unwritten word %0d of file %0d", case_number, mtx_raddr[5 * m +: 5], m);
          errors++;
        end
        if (mtx_wen[m]) begin
          word_written[m][mtx_waddr[5 * m +: 5]] = 1'b1;
        end
      end
    end
  end

  // word addresses stay inside the layout, and far below 32
  layout_read_address: assert property (@(posedge clk) disable iff (!rst_n)
    (!mtx_ren[0] || mtx_raddr[4:0] < 5'd30) && (!mtx_ren[1] || mtx_raddr[9:5] < 5'd25));
  layout_write_address: assert property (@(posedge clk) disable iff (!rst_n)
    (!mtx_wen[0] || mtx_waddr[4:0] < 5'd30) && (!mtx_wen[1] || mtx_waddr[9:5] < 5'd25));
  internal_read_address: assert property (@(posedge clk) disable iff (!rst_n)
    dut.u_issue.go |-> dut.u_issue.read_word < 6'd32);
  internal_write_address: assert property (@(posedge clk) disable iff (!rst_n)
    (!dut.entry_write || dut.entry_word < 6'd32) && (!dut.recip_done || dut.diagonal_word < 6'd32));

  // handshakes the builder relies on
  idle_after_matrix: assert property (@(posedge clk) disable iff (!rst_n) mat_go |=> !chol_idle);
  idle_after_launch: assert property (@(posedge clk) disable iff (!rst_n) rhs_go |=> !chol_idle);
  busy_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    rhs_wr_valid |=> !rhs_free[$past(rhs_wr_vec)]);
  mask_whole: assert property (@(posedge clk) disable iff (!rst_n) mtx_wmask == '1);

  // tap words and clamps
  always @(posedge clk) begin
    if (rst_n && cw_valid) begin
      last_tap <= cycle;
      if (!checking) begin
        $display("ERROR case %0d: tap word at %0d outside a case", case_number, cw_addr);
        errors++;
      end else if (!expect_valid[cw_addr]) begin
        $display("ERROR case %0d: unexpected tap word at %0d", case_number, cw_addr);
        errors++;
      end else if (got_valid[cw_addr]) begin
        $display("ERROR case %0d: tap word %0d written twice", case_number, cw_addr);
        errors++;
      end else begin
        got[cw_addr] <= cw_data;
        got_valid[cw_addr] <= 1'b1;
      end
    end
    if (rst_n && clamp_event) begin
      clamps <= clamps + 1;
    end
  end

  // end of the factorization: the last column's diagonal word is written
  always @(posedge clk) begin
    if (rst_n && checking && factoring && !factor_seen) begin
      if (case_size == 10 && mtx_wen[1] && mtx_waddr[9:5] == 5'd24) begin
        factor_seen <= 1'b1;
        factor_end <= cycle;
      end
      if (case_size == 4 && mtx_wen[1] && mtx_waddr[9:5] == 5'd9) begin
        factor_seen <= 1'b1;
        factor_end <= cycle;
      end
    end
  end

  // builder side
  function automatic int gap(int most);
    if (mode == "paced") begin
      return 0;
    end
    return $urandom_range(0, most);
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_matrix(int first, int size);
    int order [$];
    int entries;
    int pick;
    int slot;
    entries = size * (size + 1) / 2;
    for (int k = 0; k < entries; k++) begin
      order.push_back(k);
    end
    if (mode != "paced") begin
      order.shuffle();
    end
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 32; w++) begin
        word_written[m][w] = 1'b0;
      end
    end
    first_write = cycle + 1;
    foreach (order[k]) begin
      slot = first + order[k];
      @(negedge clk);
      mat_wr_valid = 1'b1;
      mat_wr_row = words[slot][53:50];
      mat_wr_col = words[slot][49:46];
      mat_wr_data = words[slot][45:0];
      if (mode != "paced") begin
        pick = gap(2);
        @(negedge clk);
        mat_wr_valid = 1'b0;
        idle_cycles(pick);
      end
    end
    @(negedge clk);
    mat_wr_valid = 1'b0;
  endtask

  task automatic write_rhs(int first, int size, int index, int vec);
    int order [$];
    int slot;
    for (int k = 0; k < size; k++) begin
      order.push_back(k);
    end
    if (mode != "paced") begin
      order.shuffle();
    end
    foreach (order[k]) begin
      slot = first + order[k];
      @(negedge clk);
      rhs_wr_valid = 1'b1;
      rhs_wr_vec = 1'(vec);
      rhs_wr_index = 4'(order[k]);
      rhs_wr_data = words[slot][45:0];
      if (mode != "paced") begin
        @(negedge clk);
        rhs_wr_valid = 1'b0;
        idle_cycles(gap(1));
      end
    end
    @(negedge clk);
    rhs_wr_valid = 1'b0;
    rhs_go = 1'b1;
    rhs_go_vec = 1'(vec);
    rhs_go_tap = 7'(size == 10 ? 10 * index : 40 + 4 * index);
    @(negedge clk);
    rhs_go = 1'b0;
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    @(negedge clk);
    @(negedge clk);
    while (!chol_idle) begin
      @(negedge clk);
      if (cycle - start > CASE_TIMEOUT) begin
        $display("ERROR case %0d: solver not idle after %0d cycles", case_number, CASE_TIMEOUT);
        $fatal(1, "chol bench FAILED: time-out");
      end
    end
  endtask

  task automatic run_case(int base, output int next);
    logic [63:0] header;
    int size;
    int count;
    int expected_clamps;
    int entries;
    int rhs_first;
    int tap_first;
    int vec;
    int word_base;
    bit abort;
    header = words[base];
    size = header[0] ? 4 : 10;
    count = int'(header[15:8]);
    expected_clamps = int'(header[31:16]);
    entries = size * (size + 1) / 2;
    rhs_first = base + 1 + entries;
    tap_first = rhs_first + count * size;
    next = tap_first + count * size / 2;
    abort = case_number == reset_case;

    wait_idle();
    idle_cycles(gap(4));
    case_size = size;
    for (int w = 0; w < 48; w++) begin
      got_valid[w] = 1'b0;
      expect_valid[w] = 1'b0;
    end
    for (int r = 0; r < count; r++) begin
      word_base = (size == 10 ? 10 * r : 40 + 4 * r) / 2;
      for (int w = 0; w < size / 2; w++) begin
        expect_valid[word_base + w] = 1'b1;
        expect_word[word_base + w] = words[tap_first + r * size / 2 + w];
      end
    end
    clamps = 0;
    factor_seen = 1'b0;
    factoring = 1'b0;
    checking = 1'b1;

    write_matrix(base + 1, size);
    idle_cycles(gap(3));
    mat_go = 1'b1;
    mat_size = size == 4;
    go_cycle = cycle + 1;
    @(negedge clk);
    mat_go = 1'b0;
    factoring = 1'b1;

    for (int r = 0; r < count; r++) begin
      if (mode == "paced" || $urandom_range(0, 1) == 0) begin
        vec = r % 2;
      end else begin
        vec = rhs_free[0] ? 0 : 1;
      end
      while (!rhs_free[vec]) begin
        @(negedge clk);
      end
      idle_cycles(mode == "paced" ? 8 : gap(6));
      write_rhs(rhs_first + r * size, size, r, vec);
      if (abort && r == 1) begin
        idle_cycles($urandom_range(1, 120));
        @(negedge clk);
        rst_n = 1'b0;
        checking = 1'b0;
        idle_cycles(3);
        rst_n = 1'b1;
        $display("chol: case %0d reset at cycle %0d and not checked", case_number, cycle);
        return;
      end
    end

    wait_idle();
    checking = 1'b0;
    for (int w = 0; w < 48; w++) begin
      if (expect_valid[w] && !got_valid[w]) begin
        $display("ERROR case %0d: tap word %0d missing", case_number, w);
        errors++;
      end else if (expect_valid[w] && got[w] !== expect_word[w]) begin
        $display("ERROR case %0d: tap word %0d is %016h, model %016h", case_number, w, got[w], expect_word[w]);
        errors++;
      end
    end
    if (clamps != expected_clamps) begin
      $display("ERROR case %0d: %0d clamps, model %0d", case_number, clamps, expected_clamps);
      errors++;
    end
    if (!factor_seen) begin
      $display("ERROR case %0d: end of factorization not seen", case_number);
      errors++;
    end
    $display("chol: case %0d size %0d rhs %0d clamps %0d matrix %0d factorization %0d substitution %0d cycles",
             case_number, size, count, clamps, go_cycle - first_write, factor_end - go_cycle, last_tap - factor_end);
  endtask

  initial begin
    int base;
    int next;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/unit/chol/vectors";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset_case=%d", reset_case)) begin
      reset_case = -1;
    end
    void'($urandom(seed));
    $readmemh({vectors, "/chol.hex"}, words);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    base = 0;
    while (words[base][63:56] == MARK) begin
      run_case(base, next);
      base = next;
      case_number++;
    end
    wait_idle();
    if (case_number == 0) begin
      $display("ERROR no cases read from %s", vectors);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "chol bench FAILED: %0d errors", errors);
    end
    $display("chol bench PASSED: %0d cases, mode %s, seed %0d", case_number, mode, seed);
    $finish;
  end

endmodule
