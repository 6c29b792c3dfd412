`timescale 1ns/1ps

module tb_corr;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // RE stream
  logic re_valid;
  logic re_ready;
  logic [1:0] re_kind;
  logic [95:0] re_data;
  logic re_first;
  logic [1:0] re_pos;
  logic re_rb_valid;
  logic [95:0] re_rb_avg;
  logic [3:0] num_lags;
  logic [11:0] pair_class;
  logic [5:0] pair_valid;

  // flush
  logic fl_valid;
  logic fl_ready;
  logic [5:0] fl_addr;
  logic [35:0] fl_re;
  logic [35:0] fl_im;
  logic fl_last;
  logic [1:0] fl_pos;
  logic ev_products_done;

  // store
  logic [5:0] sym_ce;
  logic [5:0] sym_we;
  logic [47:0] sym_addr;
  logic [383:0] sym_wd;
  logic [383:0] sym_rd;

  trs_corr u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .re_valid         (re_valid),
    .re_ready         (re_ready),
    .re_kind          (re_kind),
    .re_data          (re_data),
    .re_first         (re_first),
    .re_pos           (re_pos),
    .re_rb_valid      (re_rb_valid),
    .re_rb_avg        (re_rb_avg),
    .num_lags         (num_lags),
    .pair_class       (pair_class),
    .pair_valid       (pair_valid),
    .fl_valid         (fl_valid),
    .fl_ready         (fl_ready),
    .fl_addr          (fl_addr),
    .fl_re            (fl_re),
    .fl_im            (fl_im),
    .fl_last          (fl_last),
    .fl_pos           (fl_pos),
    .ev_products_done (ev_products_done),
    .sym_ce           (sym_ce),
    .sym_we           (sym_we),
    .sym_addr         (sym_addr),
    .sym_wd           (sym_wd),
    .sym_rd           (sym_rd)
  );

  for (genvar m = 0; m < 6; m++) begin : g_mem
    trs_sram_256x64 u_mem (
      .clk  (clk),
      .ce   (sym_ce[m]),
      .we   (sym_we[m]),
      .addr (sym_addr[8*m +: 8]),
      .wd   (sym_wd[64*m +: 64]),
      .rd   (sym_rd[64*m +: 64])
    );
  end

  // stimulus
  typedef struct packed {
    logic [1:0] kind;
    logic [95:0] data;
    logic first;
    logic [1:0] pos;
    logic rb_valid;
    logic [95:0] rb_avg;
    logic [3:0] lags;
    logic [11:0] classes;
    logic [5:0] pairs;
  } item_t;

  typedef struct {
    int pos;
    longint re [48];
    longint im [48];
  } flush_t;

  item_t items [$];
  flush_t expected [$];
  int whole_symbols = 0;
  int symbol_first_item [$];
  int symbol_is_whole [$];
  int symbol_pos [$];

  int seed;
  int lanes_mode;
  int fe_rate;
  int stall_percent;

  // values of the current burst: RB averages of positions 0 to 2
  int avg_i [3][MAX_RB][4];
  int avg_q [3][MAX_RB][4];
  bit have_position [3];

  function automatic int sext12(int value);
    return (value & 12'h800) ? (value | ~32'hFFF) : (value & 32'hFFF);
  endfunction

  function automatic int rb_round(int sum);
    longint scaled;
    scaled = longint'(sum) * 10923 + 16384;
    return int'(scaled >>> 15);
  endfunction

  function automatic int pair_of(int i, int j);
    if (i - j == 1) begin
      return i - 1;
    end else if (i - j == 2) begin
      return i + 1;
    end else begin
      return 5;
    end
  endfunction

  int style;

  function automatic int sample();
    case (style)
      0: return $urandom_range(0, 4095) - 2048;
      1: return -2048;
      2: return ($urandom_range(0, 1) == 1) ? 2047 : -2048;
      default: return $urandom_range(0, 63) - 32;
    endcase
  endfunction

  // one TRS symbol; cut >= 0 drops it after that many REs
  task automatic make_symbol(int pos, int num_rb, int lags, logic [11:0] classes, logic [5:0] pairs, int cut);
    int n;
    int xi [];
    int xq [];
    int bi [][];
    int bq [][];
    item_t item;
    flush_t flush;
    int count;

    n = 3 * num_rb;
    count = (cut >= 0) ? cut : n;
    xi = new[n * 4];
    xq = new[n * 4];
    bi = new[num_rb];
    bq = new[num_rb];
    for (int e = 0; e < n; e++) begin
      for (int a = 0; a < 4; a++) begin
        xi[4*e + a] = sample();
        xq[4*e + a] = sample();
      end
    end

    symbol_first_item.push_back(items.size());
    symbol_is_whole.push_back(cut < 0);
    symbol_pos.push_back(pos);

    for (int e = 0; e < count; e++) begin
      item = '0;
      item.kind = 2'd0;
      item.first = (e == 0);
      item.pos = 2'(pos);
      item.lags = 4'(lags);
      item.classes = classes;
      item.pairs = pairs;
      for (int a = 0; a < 4; a++) begin
        item.data[24*a+12 +: 12] = 12'(xi[4*e + a]);
        item.data[24*a +: 12] = 12'(xq[4*e + a]);
      end
      if (e % 3 == 2) begin
        item.rb_valid = 1'b1;
        bi[e/3] = new[4];
        bq[e/3] = new[4];
        for (int a = 0; a < 4; a++) begin
          bi[e/3][a] = rb_round(xi[4*e + a] + xi[4*(e-1) + a] + xi[4*(e-2) + a]);
          bq[e/3][a] = rb_round(xq[4*e + a] + xq[4*(e-1) + a] + xq[4*(e-2) + a]);
          item.rb_avg[24*a+12 +: 12] = 12'(bi[e/3][a]);
          item.rb_avg[24*a +: 12] = 12'(bq[e/3][a]);
        end
      end
      items.push_back(item);
    end

    item = '0;
    item.kind = (cut >= 0) ? 2'd2 : 2'd1;
    item.pos = 2'(pos);
    item.lags = 4'(lags);
    item.classes = classes;
    item.pairs = pairs;
    item.first = (count == 0);
    items.push_back(item);

    if (cut >= 0) begin
      for (int j = 0; j < 3; j++) begin
        have_position[j] = 1'b0;
      end
      return;
    end

    // reference sums
    flush.pos = pos;
    for (int w = 0; w < 48; w++) begin
      flush.re[w] = 0;
      flush.im[w] = 0;
    end
    for (int k = 1; k <= lags; k++) begin
      for (int a = 0; a < 4; a++) begin
        for (int e = k; e < n; e++) begin
          flush.re[4*(k-1) + a] += longint'(xi[4*e + a]) * xi[4*(e-k) + a] + longint'(xq[4*e + a]) * xq[4*(e-k) + a];
          flush.im[4*(k-1) + a] += longint'(xq[4*e + a]) * xi[4*(e-k) + a] - longint'(xi[4*e + a]) * xq[4*(e-k) + a];
        end
      end
    end
    for (int j = 0; j < pos; j++) begin
      int p;
      int c;
      p = pair_of(pos, j);
      c = int'(classes[2*p +: 2]);
      if (pairs[p] && have_position[j]) begin
        for (int a = 0; a < 4; a++) begin
          for (int r = 0; r < num_rb; r++) begin
            flush.re[32 + 4*c + a] += longint'(bi[r][a]) * avg_i[j][r][a] + longint'(bq[r][a]) * avg_q[j][r][a];
            flush.im[32 + 4*c + a] += longint'(bq[r][a]) * avg_i[j][r][a] - longint'(bi[r][a]) * avg_q[j][r][a];
          end
        end
      end
    end
    expected.push_back(flush);
    whole_symbols++;

    if (pos < 3) begin
      for (int r = 0; r < num_rb; r++) begin
        for (int a = 0; a < 4; a++) begin
          avg_i[pos][r][a] = bi[r][a];
          avg_q[pos][r][a] = bq[r][a];
        end
      end
      have_position[pos] = 1'b1;
    end
  endtask

  task automatic make_burst(int num_rb, int lags, logic [11:0] classes, logic [5:0] pairs, int drop_pos, int length);
    for (int j = 0; j < 3; j++) begin
      have_position[j] = 1'b0;
    end
    for (int pos = 0; pos < length; pos++) begin
      if (pos == drop_pos) begin
        make_symbol(pos, num_rb, lags, classes, pairs, $urandom_range(0, 3 * num_rb - 1));
        return;
      end
      make_symbol(pos, num_rb, lags, classes, pairs, -1);
    end
  endtask

  function automatic logic [11:0] class_map(int mode);
    logic [11:0] map;
    if (mode == 0) begin
      // default positions 4, 8, 18, 22 and separations 4, 10, 14, 18
      return {2'd3, 2'd2, 2'd2, 2'd0, 2'd1, 2'd0};
    end
    for (int p = 0; p < 6; p++) begin
      map[2*p +: 2] = 2'($urandom_range(0, 3));
    end
    return map;
  endfunction

  // driver: the source has items at a given rate and holds each until it moves
  int next_item = 0;
  int credit = 0;
  int accum = 0;
  longint cycle = 0;

  always_comb begin
    if (next_item < items.size() && credit > 0) begin
      re_valid = 1'b1;
      re_kind = items[next_item].kind;
      re_data = items[next_item].data;
      re_first = items[next_item].first;
      re_pos = items[next_item].pos;
      re_rb_valid = items[next_item].rb_valid;
      re_rb_avg = items[next_item].rb_avg;
    end else begin
      re_valid = 1'b0;
      re_kind = 'x;
      re_data = 'x;
      re_first = 'x;
      re_pos = 'x;
      re_rb_valid = 'x;
      re_rb_avg = 'x;
    end
  end

  // configuration follows the item at the head, as the shadow copy is applied at a burst's first header
  logic [3:0] cfg_lags;
  logic [11:0] cfg_classes;
  logic [5:0] cfg_pairs;

  assign num_lags = cfg_lags;
  assign pair_class = cfg_classes;
  assign pair_valid = cfg_pairs;

  always_ff @(posedge clk) begin
    if (next_item < items.size() && items[next_item].first && items[next_item].pos == 2'd0) begin
      cfg_lags <= items[next_item].lags;
      cfg_classes <= items[next_item].classes;
      cfg_pairs <= items[next_item].pairs;
    end
  end

  // cycle counts of each symbol: first item offered to end of products
  longint symbol_start [$];
  longint symbol_done [$];
  int started_symbols = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      credit <= 0;
      accum <= 0;
    end else begin
      if (fe_rate != 0) begin
        accum <= (accum + fe_rate) % 100000;
        if (accum + fe_rate >= 100000) begin
          credit <= credit + 1 - ((re_valid && re_ready) ? 1 : 0);
        end else begin
          credit <= credit - ((re_valid && re_ready) ? 1 : 0);
        end
      end else begin
        if (!(re_valid && !re_ready)) begin
          credit <= ($urandom_range(0, 99) < 70) ? 1 : 0;
        end
      end
      if (re_valid && re_ready) begin
        next_item <= next_item + 1;
      end
    end
    if (rst_n && started_symbols < symbol_first_item.size() && next_item == symbol_first_item[started_symbols] && re_valid) begin
      symbol_start.push_back(cycle);
      started_symbols <= started_symbols + 1;
    end
  end

  // flush checker
  int flush_words = 0;
  bit [47:0] seen = '0;
  int flush_errors = 0;
  int store_errors = 0;
  int errors = 0;
  int products_seen = 0;
  int flushes_seen = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (lanes_mode) begin
        fl_ready <= 1'b1;
      end else begin
        fl_ready <= ($urandom_range(0, 99) >= stall_percent);
      end
    end else begin
      fl_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_products_done) begin
      products_seen <= products_seen + 1;
      symbol_done.push_back(cycle);
    end
    if (fl_valid && fl_ready) begin
      if (expected.size() == 0) begin
        $error("flush word %0d with no symbol expected", fl_addr);
        flush_errors++;
      end else begin
        if (products_seen <= flushes_seen) begin
          $error("flush before ev_products_done");
          flush_errors++;
        end
        if (int'(fl_pos) != expected[0].pos) begin
          $error("flush %0d position %0d, expected %0d", flushes_seen, fl_pos, expected[0].pos);
          flush_errors++;
        end
        if (fl_addr > 6'd47 || seen[fl_addr]) begin
          $error("flush %0d address %0d repeated or out of range", flushes_seen, fl_addr);
          flush_errors++;
        end else begin
          seen[fl_addr] = 1'b1;
        end
        if ($signed(fl_re) != 36'(expected[0].re[fl_addr]) || $signed(fl_im) != 36'(expected[0].im[fl_addr])) begin
          $error("flush %0d word %0d is %0d %0d, expected %0d %0d", flushes_seen, fl_addr, $signed(fl_re), $signed(fl_im), expected[0].re[fl_addr], expected[0].im[fl_addr]);
          flush_errors++;
        end
        if (fl_last != (flush_words == 47)) begin
          $error("flush %0d fl_last wrong at word %0d", flushes_seen, flush_words);
          flush_errors++;
        end
        if (flush_words == 47) begin
          flush_words <= 0;
          seen = '0;
          expected.pop_front();
          flushes_seen <= flushes_seen + 1;
        end else begin
          flush_words <= flush_words + 1;
        end
      end
    end
  end

  // ev_products_done falls in the cycle of the symbol's last accumulation, or in
  // the cycle after the end item where the lanes had finished before it came
  logic [LANES-1:0] accumulating;
  bit products_over = 1'b0;
  bit end_before = 1'b0;
  bit end_late = 1'b0;
  int done_errors = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign accumulating[l] = u_dut.g_lane[l].u_lane.accumulating;
  end

  always_ff @(posedge clk) begin
    if (u_dut.start) begin
      products_over = 1'b0;
    end
    end_late = end_before;
    end_before = re_valid && re_ready && re_kind != 2'd0;
    if (ev_products_done) begin
      if (accumulating == '0 && !end_late) begin
        $error("ev_products_done without an accumulation in its cycle");
        done_errors++;
      end
      products_over = 1'b1;
    end else if (products_over && accumulating != '0) begin
      $error("accumulation after ev_products_done");
      done_errors++;
    end
  end

  // the store is read only where this burst has written
  bit [255:0] store_written [6];

  always_ff @(posedge clk) begin
    if (re_valid && re_ready && re_first && re_pos == 2'd0 && re_kind == 2'd0) begin
      for (int m = 0; m < 6; m++) begin
        store_written[m] = '0;
      end
    end
    for (int m = 0; m < 6; m++) begin
      if (sym_ce[m]) begin
        if (sym_addr[8*m +: 8] >= 8'd206) begin
          $error("macro %0d address %0d beyond the slot", m, sym_addr[8*m +: 8]);
          store_errors++;
        end
        if (sym_we[m]) begin
          store_written[m][sym_addr[8*m +: 8]] = 1'b1;
        end else if (!store_written[m][sym_addr[8*m +: 8]]) begin
          $error("macro %0d address %0d read before this burst wrote it", m, sym_addr[8*m +: 8]);
          store_errors++;
        end
      end
    end
  end

  // test plan
  int bursts;
  int sizes [4] = '{1, 2, 4, 273};
  longint limit;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes_mode)) begin
      lanes_mode = 0;
    end
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 24;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    void'($urandom(seed));
    fe_rate = 0;

    if (lanes_mode) begin
      // front-end words arrive at 491.52 / 900 of the core clock
      fe_rate = 54613;
      style = 0;
      make_burst(273, 8, class_map(0), 6'b111111, -1, 4);
    end else begin
      // fixed cases first: every size, full scale, default classes
      style = 1;
      make_burst(273, 8, class_map(0), 6'b111111, -1, 4);
      style = 2;
      make_burst(4, 8, class_map(0), 6'b111111, -1, 4);
      for (int s = 0; s < 4; s++) begin
        style = 0;
        make_burst(sizes[s], 1 + s, class_map(1), 6'b111111, -1, 4);
      end
      // a dropped symbol at every position
      for (int p = 0; p < 4; p++) begin
        style = 0;
        make_burst(2, 8, class_map(0), 6'b111111, p, 4);
      end
      // one class for every pair
      make_burst(2, 3, 12'h000, 6'b111111, -1, 4);
      make_burst(1, 8, 12'hFFF, 6'b101101, -1, 4);
      for (int b = 0; b < bursts; b++) begin
        int num_rb;
        style = $urandom_range(0, 3);
        num_rb = ($urandom_range(0, 3) == 0) ? sizes[$urandom_range(0, 3)] : $urandom_range(1, 12);
        make_burst(num_rb, $urandom_range(1, 8), class_map(1), 6'($urandom_range(0, 63)),
                   ($urandom_range(0, 4) == 0) ? $urandom_range(0, 3) : -1, $urandom_range(1, 4));
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    limit = 200000 + 40 * longint'(items.size());
    while ((flushes_seen < whole_symbols || next_item < items.size()) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (cycle >= limit) begin
      $error("time-out: %0d of %0d items, %0d of %0d flushes", next_item, items.size(), flushes_seen, whole_symbols);
      errors++;
    end
    if (products_seen != whole_symbols) begin
      $error("ev_products_done %0d times for %0d whole symbols", products_seen, whole_symbols);
      errors++;
    end

    errors += flush_errors + store_errors + done_errors;
    if (lanes_mode) begin
      for (int s = 0; s < 4; s++) begin
        $display("symbol %0d position %0d: %0d cycles, x LANES = %0d", s, symbol_pos[s], symbol_done[s] - symbol_start[s], (symbol_done[s] - symbol_start[s]) * LANES);
      end
    end

    $display("LANES %0d: %0d whole symbols, %0d flushes checked, %0d errors", LANES, whole_symbols, flushes_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "tb_corr failed");
    end
    $finish;
  end

endmodule
