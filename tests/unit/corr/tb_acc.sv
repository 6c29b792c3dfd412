`timescale 1ns/1ps

module tb_acc;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic fl_valid;
  logic fl_ready;
  logic [5:0] fl_addr;
  logic [35:0] fl_re;
  logic [35:0] fl_im;
  logic fl_last;
  logic [1:0] fl_pos;
  logic pw_valid;
  logic pw_ready;
  logic [2:0] pw_addr;
  logic [35:0] pw_data;
  logic pw_last;
  logic [1:0] pw_pos;
  logic ev_symbol_flushed;
  logic [1:0] ev_flushed_pos;
  logic fold_start = 1'b0;
  logic fold_done;
  logic [8:0] alpha = 9'd64;
  logic history_restart = 1'b0;
  logic history_valid;
  logic hist_rd_valid = 1'b0;
  logic [5:0] hist_rd_addr = '0;
  logic [63:0] hist_rd_data;
  logic acc_ren;
  logic [6:0] acc_raddr;
  logic [63:0] acc_rdata;
  logic acc_wen;
  logic [6:0] acc_waddr;
  logic [63:0] acc_wdata;
  logic [63:0] acc_wmask;
  logic hist_ren;
  logic [6:0] hist_raddr;
  logic [63:0] hist_rdata;
  logic hist_wen;
  logic [6:0] hist_waddr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_wmask;

  trs_acc u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fl_valid          (fl_valid),
    .fl_ready          (fl_ready),
    .fl_addr           (fl_addr),
    .fl_re             (fl_re),
    .fl_im             (fl_im),
    .fl_last           (fl_last),
    .fl_pos            (fl_pos),
    .pw_valid          (pw_valid),
    .pw_ready          (pw_ready),
    .pw_addr           (pw_addr),
    .pw_data           (pw_data),
    .pw_last           (pw_last),
    .pw_pos            (pw_pos),
    .ev_symbol_flushed (ev_symbol_flushed),
    .ev_flushed_pos    (ev_flushed_pos),
    .fold_start        (fold_start),
    .fold_done         (fold_done),
    .alpha             (alpha),
    .history_restart   (history_restart),
    .history_valid     (history_valid),
    .hist_rd_valid     (hist_rd_valid),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_data      (hist_rd_data),
    .acc_ren           (acc_ren),
    .acc_raddr         (acc_raddr),
    .acc_rdata         (acc_rdata),
    .acc_wen           (acc_wen),
    .acc_waddr         (acc_waddr),
    .acc_wdata         (acc_wdata),
    .acc_wmask         (acc_wmask),
    .hist_ren          (hist_ren),
    .hist_raddr        (hist_raddr),
    .hist_rdata        (hist_rdata),
    .hist_wen          (hist_wen),
    .hist_waddr        (hist_waddr),
    .hist_wdata        (hist_wdata),
    .hist_wmask        (hist_wmask)
  );

  trs_sram_128x64 u_acc_mem (
    .clk   (clk),
    .ren   (acc_ren),
    .raddr (acc_raddr),
    .rdata (acc_rdata),
    .wen   (acc_wen),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .wmask (acc_wmask)
  );

  trs_sram_128x64 u_hist_mem (
    .clk   (clk),
    .ren   (hist_ren),
    .raddr (hist_raddr),
    .rdata (hist_rdata),
    .wen   (hist_wen),
    .waddr (hist_waddr),
    .wdata (hist_wdata),
    .wmask (hist_wmask)
  );

  // words as the correlator and the input unit send them
  typedef struct packed {
    logic [5:0] addr;
    logic [35:0] re;
    logic [35:0] im;
    logic last;
    logic [1:0] pos;
  } word_t;

  word_t fl_queue [$];
  word_t pw_queue [$];
  int errors = 0;
  int seed;
  int gap_percent;

  // reference
  typedef logic [63:0] image_t [ACC_WORDS];
  image_t burst_sums [$];
  int burst_alpha [$];
  int burst_restart [$];
  logic [63:0] acc_model [ACC_WORDS];
  logic [63:0] hist_model [ACC_WORDS];
  bit hist_model_valid = 1'b0;
  int symbol_positions [$];

  function automatic logic [31:0] rescale(longint value);
    return 32'((value + 8) >>> 4);
  endfunction

  function automatic logic [31:0] blend(logic [31:0] history, logic [31:0] sum, int factor);
    longint h;
    longint s;
    longint r;
    h = longint'($signed(history));
    s = longint'($signed(sum));
    r = (longint'(factor) * (s - h) + 128) >>> 8;
    return 32'(h + r);
  endfunction

  function automatic longint random36(int style);
    longint value;
    case (style)
      0: value = longint'({$urandom, $urandom}) & 64'hF_FFFF_FFFF;
      1: value = longint'($urandom_range(0, 4095)) - 2048;
      default: value = ($urandom_range(0, 1) == 1) ? 64'h7_FFFF_FFFF : 64'h8_0000_0000;
    endcase
    if (value[35]) begin
      value = value | 64'hFFFF_FFF0_0000_0000;
    end
    return value;
  endfunction

  task automatic make_symbol(int pos, int style);
    int order [48];
    word_t word;
    longint re;
    longint im;
    logic [63:0] value;

    for (int w = 0; w < 48; w++) begin
      order[w] = w;
    end
    order.shuffle();
    for (int w = 0; w < 48; w++) begin
      re = random36(style);
      im = random36(style);
      word = '{addr: 6'(order[w]), re: 36'(re), im: 36'(im), last: (w == 47), pos: 2'(pos)};
      fl_queue.push_back(word);
      value = {rescale(re), rescale(im)};
      if (pos == 0) begin
        acc_model[order[w]] = value;
      end else begin
        acc_model[order[w]] = {acc_model[order[w]][63:32] + value[63:32], acc_model[order[w]][31:0] + value[31:0]};
      end
    end
    for (int w = 0; w < 8; w++) begin
      re = random36(style) & 64'hF_FFFF_FFFF;
      word = '{addr: 6'(w), re: 36'(re), im: 36'd0, last: (w == 7), pos: 2'(pos)};
      pw_queue.push_back(word);
      value = {rescale(re), 32'd0};
      if (pos == 0) begin
        acc_model[WORD_RE_POWER + w] = value;
      end else begin
        acc_model[WORD_RE_POWER + w] = {acc_model[WORD_RE_POWER + w][63:32] + value[63:32], 32'd0};
      end
    end
    symbol_positions.push_back(pos);
  endtask

  // drivers hold each word until it moves
  logic fl_offer = 1'b0;
  logic pw_offer = 1'b0;

  assign fl_valid = fl_offer && fl_queue.size() > 0;
  assign pw_valid = pw_offer && pw_queue.size() > 0;
  assign fl_addr = (fl_queue.size() > 0) ? fl_queue[0].addr : '0;
  assign fl_re = (fl_queue.size() > 0) ? fl_queue[0].re : '0;
  assign fl_im = (fl_queue.size() > 0) ? fl_queue[0].im : '0;
  assign fl_last = (fl_queue.size() > 0) ? fl_queue[0].last : 1'b0;
  assign fl_pos = (fl_queue.size() > 0) ? fl_queue[0].pos : '0;
  assign pw_addr = (pw_queue.size() > 0) ? pw_queue[0].addr[2:0] : '0;
  assign pw_data = (pw_queue.size() > 0) ? pw_queue[0].re : '0;
  assign pw_last = (pw_queue.size() > 0) ? pw_queue[0].last : 1'b0;
  assign pw_pos = (pw_queue.size() > 0) ? pw_queue[0].pos : '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (fl_valid && fl_ready) begin
        void'(fl_queue.pop_front());
      end
      if (pw_valid && pw_ready) begin
        void'(pw_queue.pop_front());
      end
      if (!(fl_valid && !fl_ready)) begin
        fl_offer <= $urandom_range(0, 99) >= gap_percent;
      end
      if (!(pw_valid && !pw_ready)) begin
        pw_offer <= $urandom_range(0, 99) >= gap_percent;
      end
    end
  end

  // no position-0 word moves on a stream after its position-3 symbol until fold_done
  bit fl_holding = 1'b0;
  bit pw_holding = 1'b0;
  int flushed = 0;
  int folds = 0;

  always_ff @(posedge clk) begin
    if ((fl_valid && fl_ready && fl_pos == 2'd0 && fl_holding) || (pw_valid && pw_ready && pw_pos == 2'd0 && pw_holding)) begin
      $error("position-0 word accepted while a fold is pending");
      errors++;
    end
    if (fl_valid && fl_ready && fl_pos == 2'd3 && fl_last) begin
      fl_holding = 1'b1;
    end
    if (pw_valid && pw_ready && pw_pos == 2'd3 && pw_last) begin
      pw_holding = 1'b1;
    end
    if (fold_done) begin
      fl_holding = 1'b0;
      pw_holding = 1'b0;
    end
    if (ev_symbol_flushed) begin
      if (flushed >= symbol_positions.size() || int'(ev_flushed_pos) != symbol_positions[flushed]) begin
        $error("ev_symbol_flushed %0d with position %0d", flushed, ev_flushed_pos);
        errors++;
      end
      flushed++;
    end
  end

  // the hazard stall and the hold must both occur in a run
  int hazard_stalls = 0;
  int held_cycles = 0;

  always_ff @(posedge clk) begin
    if ((u_dut.fl_present && u_dut.fl_hazard) || (u_dut.pw_present && u_dut.pw_hazard)) begin
      hazard_stalls <= hazard_stalls + 1;
    end
    if ((fl_valid && u_dut.fl_space && !fl_ready) || (pw_valid && u_dut.pw_space && !pw_ready)) begin
      held_cycles <= held_cycles + 1;
    end
  end

  // history port: data three cycles after the request
  int read_pipe [3] = '{-1, -1, -1};
  int reads_checked = 0;
  bit check_reads = 1'b0;

  always_ff @(posedge clk) begin
    read_pipe[2] <= read_pipe[1];
    read_pipe[1] <= read_pipe[0];
    read_pipe[0] <= (hist_rd_valid && check_reads) ? int'(hist_rd_addr) : -1;
    if (read_pipe[2] >= 0) begin
      if (hist_rd_data != hist_model[read_pipe[2]]) begin
        $error("history word %0d is %h, expected %h", read_pipe[2], hist_rd_data, hist_model[read_pipe[2]]);
        errors++;
      end
      reads_checked++;
    end
  end

  task automatic read_history();
    check_reads = 1'b1;
    for (int w = 0; w < ACC_WORDS; w++) begin
      @(negedge clk);
      hist_rd_valid = 1'b1;
      hist_rd_addr = 6'(w);
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
        hist_rd_valid = 1'b0;
      end
    end
    @(negedge clk);
    hist_rd_valid = 1'b0;
    check_reads = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // the sequencer's part: fold after each burst's position-3 symbol is flushed
  int fold_cycles;
  int longest_fold = 0;
  int bursts;
  int next_fold = 0;
  int fold_reads;

  task automatic fold_burst();
    int start_cycle;
    int waited;
    wait (flushed > 0 && symbol_positions[flushed - 1] == 3 && flushed > next_fold);
    next_fold = flushed;
    @(negedge clk);
    repeat ($urandom_range(0, 40)) @(negedge clk);
    for (int w = 0; w < ACC_WORDS; w++) begin
      if (u_acc_mem.u_ram.mem[w] !== burst_sums[0][w]) begin
        $error("accumulator word %0d is %h at fold start, expected %h", w, u_acc_mem.u_ram.mem[w], burst_sums[0][w]);
        errors++;
      end
    end
    if (history_valid !== hist_model_valid) begin
      $error("history_valid %b, expected %b", history_valid, hist_model_valid);
      errors++;
    end
    alpha = 9'(burst_alpha[0]);
    fold_start = 1'b1;
    @(negedge clk);
    fold_start = 1'b0;
    waited = 0;
    // spread reads that meet the fold take the port first
    while (!fold_done && waited < 1000) begin
      hist_rd_valid = fold_reads && ($urandom_range(0, 9) == 0);
      hist_rd_addr = 6'($urandom_range(0, ACC_WORDS - 1));
      @(negedge clk);
      waited++;
    end
    hist_rd_valid = 1'b0;
    if (!fold_done) begin
      $error("no fold_done");
      errors++;
    end
    longest_fold = (waited > longest_fold) ? waited : longest_fold;
    for (int w = 0; w < ACC_WORDS; w++) begin
      if (hist_model_valid) begin
        hist_model[w] = {blend(hist_model[w][63:32], burst_sums[0][w][63:32], burst_alpha[0]),
                         blend(hist_model[w][31:0], burst_sums[0][w][31:0], burst_alpha[0])};
      end else begin
        hist_model[w] = burst_sums[0][w];
      end
    end
    hist_model_valid = 1'b1;
    @(negedge clk);
    if (history_valid !== 1'b1) begin
      $error("history_valid not set after the fold");
      errors++;
    end
    read_history();
    if (burst_restart[0] != 0) begin
      history_restart = 1'b1;
      @(negedge clk);
      history_restart = 1'b0;
      hist_model_valid = 1'b0;
    end
    void'(burst_sums.pop_front());
    void'(burst_alpha.pop_front());
    void'(burst_restart.pop_front());
    folds++;
  endtask

  int full_bursts = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 100000 + 2000 * longint'(bursts)) begin
      $display("time-out: %0d folds of %0d, %0d symbols flushed", folds, full_bursts, flushed);
      $display("FAIL");
      $fatal(1, "tb_acc timed out");
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 40;
    end
    if (!$value$plusargs("fold_reads=%d", fold_reads)) begin
      fold_reads = 1;
    end
    void'($urandom(seed));
    gap_percent = 20;

    for (int b = 0; b < bursts; b++) begin
      int length;
      int style;
      length = (b < 4 || $urandom_range(0, 3) != 0) ? 4 : $urandom_range(1, 3);
      style = (b == 1) ? 2 : ((b == 2) ? 1 : $urandom_range(0, 2));
      for (int p = 0; p < length; p++) begin
        make_symbol(p, style);
      end
      if (length == 4) begin
        burst_sums.push_back(acc_model);
        burst_alpha.push_back((b == 3) ? 256 : ((b == 2) ? 1 : $urandom_range(1, 256)));
        burst_restart.push_back(($urandom_range(0, 4) == 0) ? 1 : 0);
        full_bursts++;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int f = 0; f < full_bursts; f++) begin
      fold_burst();
    end

    for (int c = 0; c < 20000 && flushed < symbol_positions.size(); c++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (flushed != symbol_positions.size()) begin
      $error("%0d symbols flushed of %0d", flushed, symbol_positions.size());
      errors++;
    end
    if (fl_queue.size() != 0 || pw_queue.size() != 0) begin
      $error("words left: %0d lane, %0d power", fl_queue.size(), pw_queue.size());
      errors++;
    end

    if (hazard_stalls == 0 || held_cycles == 0) begin
      $error("run without a hazard stall (%0d) or a held position-0 word (%0d)", hazard_stalls, held_cycles);
      errors++;
    end
    $display("%0d symbols, %0d folds, %0d history reads checked, %0d hazard stalls, %0d held cycles, longest fold %0d cycles, %0d errors",
             flushed, folds, reads_checked, hazard_stalls, held_cycles, longest_fold, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "tb_acc failed");
    end
    $finish;
  end

endmodule
