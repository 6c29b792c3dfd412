`timescale 1ns/1ps

module tb_control;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // the five control units, wired as at the top level
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [95:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        in_first = 1'b0;
  logic        in_abort = 1'b0;

  logic [8:0]  num_rb;
  logic [8:0]  next_num_rb;
  logic [3:0]  num_lags;
  logic [19:0] trs_pos;
  logic [19:0] class_sep;
  logic [11:0] pair_class;
  logic [5:0]  pair_valid;
  logic [8:0]  alpha;
  logic [31:0] power_min;
  logic [15:0] noise_floor;
  logic [4:0]  target_start;
  logic        apply_shadow;
  logic        change_pending;
  logic        history_restart;
  logic        table_valid;
  logic        cfg_wr_valid;
  logic [7:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic        rb_valid;
  logic        rb_ready;
  logic [7:0]  rb_addr;
  logic [31:0] rb_data;
  logic        tbl_wr_valid;
  logic [7:0]  tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic        tbl_load_ok;
  logic        tbl_load_full;
  logic        tbl_load_bad;
  logic        spread_tbl_rd_valid = 1'b0;
  logic [7:0]  spread_tbl_rd_addr = '0;
  logic        cov_tbl_rd_valid = 1'b0;
  logic [7:0]  cov_tbl_rd_addr = '0;
  logic [31:0] tbl_rd_data;
  logic        hold_table;
  logic        hold_burst;
  logic        ev_burst_start;
  logic        ev_last_header;
  logic        ev_symbol_first;
  logic        ev_symbol_end;
  logic [1:0]  ev_symbol_pos;
  logic        ev_burst_cancel;
  logic        ev_dropped;
  logic        ev_sequence_error;
  logic        ev_products_done = 1'b0;
  logic        ev_symbol_flushed = 1'b0;
  logic [1:0]  ev_flushed_pos = '0;
  logic        fold_start;
  logic        fold_done = 1'b0;
  logic        history_valid = 1'b0;
  logic        spread_start;
  logic        spread_done = 1'b0;
  logic        spread_low_power = 1'b0;
  logic        cov_start;
  logic        cov_done = 1'b0;
  logic        clamp_event = 1'b0;
  logic        commit_req;
  logic        commit_done;
  logic        filters_valid;
  logic [15:0] burst_count;
  logic [15:0] dropped_count;
  logic [15:0] sequence_error_count;
  logic [15:0] clamp_count;
  logic [15:0] low_power_count;
  logic [15:0] symbol_cycles;
  logic [15:0] filter_cycles;
  logic        burst_open;
  logic        design_running;
  logic [7:0]  doppler_code = 8'h21;
  logic [7:0]  delay_code = 8'h05;
  logic [15:0] mean_doppler = 16'h0100;
  logic [15:0] noise = 16'h0200;
  logic        re_valid;
  logic        re_ready = 1'b0;
  logic [1:0]  re_kind;
  logic [95:0] re_data;
  logic        re_first;
  logic [1:0]  re_pos;
  logic        re_rb_valid;
  logic [95:0] re_rb_avg;
  logic        pw_valid;
  logic        pw_ready = 1'b0;
  logic [2:0]  pw_addr;
  logic [35:0] pw_data;
  logic        pw_last;
  logic [1:0]  pw_pos;
  logic        cw_valid = 1'b0;
  logic [5:0]  cw_addr = '0;
  logic [63:0] cw_data = '0;
  logic        br_valid;
  logic        br_ready;
  logic [7:0]  br_flags;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wd;
  logic [31:0] table_rd;
  logic        coefm_ren;
  logic [6:0]  coefm_raddr;
  logic [63:0] coefm_rdata;
  logic        coefm_wen;
  logic [6:0]  coefm_waddr;
  logic [63:0] coefm_wdata;
  logic [63:0] coefm_wmask;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic [63:0] coef_data;
  logic        coef_last;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_last;

  trs_input u_input (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data), .in_last (in_last), .in_first (in_first), .in_abort (in_abort),
    .num_rb (num_rb), .next_num_rb (next_num_rb),
    .cfg_wr_valid (cfg_wr_valid), .cfg_wr_addr (cfg_wr_addr), .cfg_wr_data (cfg_wr_data),
    .rb_valid (rb_valid), .rb_ready (rb_ready), .rb_addr (rb_addr),
    .tbl_wr_valid (tbl_wr_valid), .tbl_wr_addr (tbl_wr_addr), .tbl_wr_data (tbl_wr_data),
    .tbl_load_ok (tbl_load_ok), .tbl_load_full (tbl_load_full), .tbl_load_bad (tbl_load_bad),
    .hold_table (hold_table), .hold_burst (hold_burst),
    .ev_burst_start (ev_burst_start), .ev_last_header (ev_last_header), .ev_symbol_first (ev_symbol_first),
    .ev_symbol_end (ev_symbol_end), .ev_symbol_pos (ev_symbol_pos), .ev_burst_cancel (ev_burst_cancel),
    .ev_dropped (ev_dropped), .ev_sequence_error (ev_sequence_error),
    .re_valid (re_valid), .re_ready (re_ready), .re_kind (re_kind), .re_data (re_data), .re_first (re_first),
    .re_pos (re_pos), .re_rb_valid (re_rb_valid), .re_rb_avg (re_rb_avg),
    .pw_valid (pw_valid), .pw_ready (pw_ready), .pw_addr (pw_addr), .pw_data (pw_data), .pw_last (pw_last), .pw_pos (pw_pos)
  );

  trs_cfg u_cfg (
    .clk (clk), .rst_n (rst_n),
    .cfg_wr_valid (cfg_wr_valid), .cfg_wr_addr (cfg_wr_addr), .cfg_wr_data (cfg_wr_data),
    .rd_addr (rb_addr), .rd_data (rb_data),
    .apply_shadow (apply_shadow), .change_pending (change_pending), .history_restart (history_restart),
    .burst_open (burst_open), .design_running (design_running), .history_valid (history_valid), .filters_valid (filters_valid),
    .burst_count (burst_count), .dropped_count (dropped_count), .sequence_error_count (sequence_error_count),
    .clamp_count (clamp_count), .low_power_count (low_power_count), .symbol_cycles (symbol_cycles), .filter_cycles (filter_cycles),
    .doppler_code (doppler_code), .delay_code (delay_code), .mean_doppler (mean_doppler), .noise (noise),
    .num_rb (num_rb), .next_num_rb (next_num_rb), .num_lags (num_lags), .trs_pos (trs_pos), .class_sep (class_sep),
    .pair_class (pair_class), .pair_valid (pair_valid), .alpha (alpha), .power_min (power_min),
    .noise_floor (noise_floor), .target_start (target_start),
    .tbl_wr_valid (tbl_wr_valid), .tbl_wr_addr (tbl_wr_addr), .tbl_wr_data (tbl_wr_data),
    .tbl_load_ok (tbl_load_ok), .tbl_load_full (tbl_load_full), .tbl_load_bad (tbl_load_bad), .table_valid (table_valid),
    .spread_tbl_rd_valid (spread_tbl_rd_valid), .spread_tbl_rd_addr (spread_tbl_rd_addr),
    .cov_tbl_rd_valid (cov_tbl_rd_valid), .cov_tbl_rd_addr (cov_tbl_rd_addr), .tbl_rd_data (tbl_rd_data),
    .table_ce (table_ce), .table_we (table_we), .table_addr (table_addr), .table_wd (table_wd), .table_rd (table_rd)
  );

  trs_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n),
    .ev_burst_start (ev_burst_start), .ev_last_header (ev_last_header), .ev_symbol_first (ev_symbol_first),
    .ev_symbol_end (ev_symbol_end), .ev_symbol_pos (ev_symbol_pos), .ev_burst_cancel (ev_burst_cancel),
    .ev_dropped (ev_dropped), .ev_sequence_error (ev_sequence_error), .ev_products_done (ev_products_done),
    .ev_symbol_flushed (ev_symbol_flushed), .ev_flushed_pos (ev_flushed_pos),
    .table_valid (table_valid), .change_pending (change_pending), .apply_shadow (apply_shadow),
    .hold_table (hold_table), .hold_burst (hold_burst), .fold_start (fold_start), .fold_done (fold_done),
    .spread_start (spread_start), .spread_done (spread_done), .spread_low_power (spread_low_power),
    .cov_start (cov_start), .cov_done (cov_done), .clamp_event (clamp_event),
    .commit_req (commit_req), .commit_done (commit_done),
    .br_valid (br_valid), .br_ready (br_ready), .br_flags (br_flags),
    .burst_open (burst_open), .design_running (design_running), .burst_count (burst_count),
    .dropped_count (dropped_count), .sequence_error_count (sequence_error_count), .clamp_count (clamp_count),
    .low_power_count (low_power_count), .symbol_cycles (symbol_cycles), .filter_cycles (filter_cycles)
  );

  trs_coef u_coef (
    .clk (clk), .rst_n (rst_n),
    .cw_valid (cw_valid), .cw_addr (cw_addr), .cw_data (cw_data),
    .commit_req (commit_req), .commit_done (commit_done), .filters_valid (filters_valid),
    .coef_valid (coef_valid), .coef_ready (coef_ready), .coef_data (coef_data), .coef_last (coef_last),
    .mem_ren (coefm_ren), .mem_raddr (coefm_raddr), .mem_rdata (coefm_rdata),
    .mem_wen (coefm_wen), .mem_waddr (coefm_waddr), .mem_wdata (coefm_wdata), .mem_wmask (coefm_wmask)
  );

  trs_report u_report (
    .clk (clk), .rst_n (rst_n),
    .br_valid (br_valid), .br_ready (br_ready), .br_flags (br_flags), .burst_count (burst_count),
    .doppler_code (doppler_code), .delay_code (delay_code), .mean_doppler (mean_doppler), .noise (noise),
    .dropped_count (dropped_count), .sequence_error_count (sequence_error_count), .clamp_count (clamp_count),
    .low_power_count (low_power_count), .rb_valid (rb_valid), .rb_ready (rb_ready), .rb_addr (rb_addr), .rb_data (rb_data),
    .rpt_valid (rpt_valid), .rpt_ready (rpt_ready), .rpt_data (rpt_data), .rpt_last (rpt_last)
  );

  trs_sram_256x32 u_table_mem (
    .clk (clk), .ce (table_ce), .we (table_we), .addr (table_addr), .wd (table_wd), .rd (table_rd)
  );

  trs_sram_128x64 u_coef_mem (
    .clk (clk), .ren (coefm_ren), .raddr (coefm_raddr), .rdata (coefm_rdata),
    .wen (coefm_wen), .waddr (coefm_waddr), .wdata (coefm_wdata), .wmask (coefm_wmask)
  );

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // front-end words through a FIFO stand-in
  typedef struct {
    logic [95:0] data;
    logic last;
  } word_t;

  word_t source[$];
  logic source_first = 1'b1;
  int abort_countdown = -1;
  logic [31:0] table_model [256];

  function automatic logic [95:0] header(input int kind, input int pos, input int length, input int address);
    logic [95:0] word;
    word = '0;
    word[95:92] = 4'(kind);
    word[91:90] = 2'(pos);
    word[89:80] = 10'(length);
    word[79:72] = 8'(address);
    return word;
  endfunction

  task automatic send_write(input int address, input logic [31:0] value);
    source.push_back('{header(PKT_CFG_WRITE, 0, 1, address), 1'b0});
    source.push_back('{{64'b0, value}, 1'b1});
  endtask

  task automatic send_read(input int address);
    source.push_back('{header(PKT_CFG_READ, 0, 0, address), 1'b1});
  endtask

  task automatic send_table(input int address, input int length, input int seed);
    source.push_back('{header(PKT_TABLE_LOAD, 0, length, address), 1'b0});
    for (int index = 0; index < length; index++) begin
      source.push_back('{{64'b0, 32'(seed * 1000 + index)}, index == length - 1});
    end
  endtask

  // a TRS symbol of rb resource blocks, cut short after cut words when cut is not negative
  task automatic send_symbol(input int pos, input int rb, input int cut);
    source.push_back('{header(PKT_TRS, pos, 3 * rb, 0), 1'b0});
    for (int index = 0; index < 3 * rb; index++) begin
      logic [95:0] word;
      for (int part = 0; part < 8; part++) word[12*part +: 12] = 12'($urandom_range(0, 600));
      if (cut >= 0 && index == cut) begin
        source.push_back('{word, 1'b1});
        return;
      end
      source.push_back('{word, index == 3 * rb - 1});
    end
  endtask

  task automatic send_burst(input int rb);
    for (int pos = 0; pos < 4; pos++) send_symbol(pos, rb, -1);
  endtask

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready && !in_abort) begin
      source_first = source[0].last;
      void'(source.pop_front());
      if (abort_countdown > 0) abort_countdown--;
    end
    in_abort <= 1'b0;
    if (abort_countdown == 0) begin
      // a front-end reset empties the FIFO, so the rest of the packet is lost
      abort_countdown = -1;
      in_abort <= 1'b1;
      while (source.size() != 0 && !source[0].last) void'(source.pop_front());
      if (source.size() != 0) void'(source.pop_front());
      source_first = 1'b1;
      in_valid <= 1'b0;
    end else if (source.size() == 0 || !rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= 1'b1;
      in_data <= source[0].data;
      in_last <= source[0].last;
      in_first <= source_first;
    end
  end

  // ---------------------------------------------------------------------------
  // datapath stand-ins, on the falling edge
  int products_due[$];
  int flush_due[$];
  int flush_pos[$];
  int power_words = 0;
  int power_pos[$];
  int fold_timer = -1;
  int spread_timer = -1;
  int folds = 0;
  logic force_low_power = 1'b0;
  int coef_set = 0;
  int cov_reads_left = 0;
  int read_expect[$];
  logic cov_busy = 1'b0;
  logic [3:0] lags_at_first[$];
  int coef_stall = 0;

  always @(negedge clk) begin
    re_ready = ($urandom_range(0, 3) != 0);
    pw_ready = ($urandom_range(0, 3) != 0);
    ev_products_done = 1'b0;
    ev_symbol_flushed = 1'b0;
    fold_done = 1'b0;
    spread_done = 1'b0;
    spread_low_power = 1'b0;
  end

  // correlator: a whole symbol's products finish some cycles after its end item
  always @(posedge clk) begin
    if (rst_n && re_valid && re_ready) begin
      if (re_kind == 2'd0 && re_first) lags_at_first.push_back(num_lags);
      if (re_kind == 2'd1) begin
        products_due.push_back(cycle + $urandom_range(5, 40));
        flush_due.push_back(cycle + $urandom_range(45, 90));
        flush_pos.push_back(int'(re_pos));
      end
    end
    if (rst_n && pw_valid && pw_ready && pw_last) power_pos.push_back(int'(pw_pos));
  end

  // accumulator: a symbol is flushed when its lane flush and its power words are in
  always @(negedge clk) begin
    if (products_due.size() != 0 && products_due[0] <= cycle) begin
      void'(products_due.pop_front());
      ev_products_done = 1'b1;
    end
    if (flush_due.size() != 0 && flush_due[0] <= cycle && power_pos.size() != 0) begin
      void'(flush_due.pop_front());
      if (power_pos.pop_front() != flush_pos[0]) fail("power words and flush of different symbols");
      ev_symbol_flushed = 1'b1;
      ev_flushed_pos = 2'(flush_pos.pop_front());
    end
    if (fold_start) begin
      fold_timer = 20;
      folds++;
    end
    if (fold_timer == 0) begin
      fold_done = 1'b1;
      history_valid = 1'b1;
    end
    if (fold_timer >= 0) fold_timer--;
    if (spread_start) spread_timer = 30;
    if (spread_timer == 0) begin
      spread_done = 1'b1;
      spread_low_power = force_low_power;
    end
    if (spread_timer >= 0) spread_timer--;
  end

  // builder and solver: three table reads, then one coefficient set
  always @(negedge clk) begin
    cov_done = 1'b0;
    cw_valid = 1'b0;
    cov_tbl_rd_valid = 1'b0;
    if (cov_start) begin
      cov_busy = 1'b1;
      cov_reads_left = 3;
    end else if (cov_busy && cov_reads_left > 0) begin
      cov_tbl_rd_valid = 1'b1;
      cov_tbl_rd_addr = 8'($urandom);
      read_expect.push_back(cycle);
      cov_reads_left--;
      if (cov_reads_left == 0) cw_addr = '1;
    end else if (cov_busy) begin
      cw_valid = 1'b1;
      cw_addr = cw_addr + 6'd1;
      cw_data = {32'(coef_set), 26'b0, cw_addr};
      if (cw_addr == 6'(COEF_WORDS - 1)) begin
        cov_busy = 1'b0;
        cov_done = 1'b1;
        coef_set++;
      end
    end
  end

  logic [7:0] read_address_pipe [4];
  logic read_pipe [4];

  always @(posedge clk) begin
    for (int stage = 3; stage > 0; stage--) begin
      read_pipe[stage] <= read_pipe[stage - 1];
      read_address_pipe[stage] <= read_address_pipe[stage - 1];
    end
    read_pipe[0] <= cov_tbl_rd_valid;
    read_address_pipe[0] <= cov_tbl_rd_addr;
    if (rst_n && read_pipe[2] && tbl_rd_data !== table_model[read_address_pipe[2]]) begin
      fail($sformatf("table word %0d read %h, expected %h", read_address_pipe[2], tbl_rd_data, table_model[read_address_pipe[2]]));
    end
    if (table_ce && table_we && (spread_start || cov_busy || fold_timer >= 0 || spread_timer >= 0)) begin
      fail("table written during a design");
    end
    if (tbl_wr_valid) table_model[tbl_wr_addr] <= tbl_wr_data;
  end

  // ---------------------------------------------------------------------------
  // coefficient and report consumers
  int sets_received = 0;
  int coef_words = 0;
  logic [7:0] report_flags[$];
  logic [31:0] readbacks[$];
  int report_word = 0;

  always @(posedge clk) begin
    if (rst_n && coef_valid && coef_ready) begin
      if (coef_data !== {32'(sets_received), 26'b0, 6'(coef_words)}) fail($sformatf("coefficient word %h", coef_data));
      if (coef_last !== (coef_words == COEF_WORDS - 1)) fail("coef_last");
      coef_words++;
      if (coef_words == COEF_WORDS) begin
        coef_words = 0;
        sets_received++;
      end
    end
    if (rst_n && rpt_valid && rpt_ready) begin
      if (report_word == 0 && rpt_data[63:56] == RPT_READBACK) begin
        if (!rpt_last) fail("readback without rpt_last");
        readbacks.push_back(rpt_data[31:0]);
      end else begin
        if (report_word == 0) begin
          if (rpt_data[63:56] != RPT_BURST) fail("unknown report");
          report_flags.push_back(rpt_data[47:40]);
        end
        if (rpt_last !== (report_word == 2)) fail("rpt_last in a burst report");
        report_word = (report_word == 2) ? 0 : report_word + 1;
      end
    end
    if (coef_stall > 0) begin
      coef_stall--;
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= ($urandom_range(0, 3) != 0);
    end
    rpt_ready <= ($urandom_range(0, 2) != 0);
  end

  // ---------------------------------------------------------------------------
  // a change of NUM_LAGS reaches the lanes only between bursts: it never
  // happens while an ended burst waits for its design-done event
  logic [3:0] lags_before = 4'd8;
  int designs_done = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (num_lags != lags_before && u_ctrl.burst_queued != 0) fail("NUM_LAGS changed under a burst still in its design");
      lags_before <= num_lags;
      if (br_valid && br_ready) designs_done++;
    end
  end

  // ---------------------------------------------------------------------------
  task automatic settle(input int limit);
    int guard = 0;
    while ((source.size() != 0 || u_ctrl.burst_queued != 0 || u_ctrl.phase != 0 || rpt_valid || coef_valid) && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    repeat (200) @(negedge clk);
    if (guard >= limit) fail("the block did not come to rest");
  endtask

  logic [7:0] expected_flags[$];
  logic watch_order = 1'b0;
  int load_done_cycle = -1;
  int report_cycle = -1;

  always @(posedge clk) begin
    if (watch_order && tbl_load_ok && load_done_cycle < 0) load_done_cycle = cycle;
    if (watch_order && br_valid && br_ready && report_cycle < 0) report_cycle = cycle;
  end

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a full table and four RBs a symbol
    send_table(0, 256, 1);
    send_write(REG_NUM_RB, 4);
    settle(20000);
    if (!table_valid) fail("table not valid after a full load");

    // a normal burst
    send_burst(4);
    expected_flags.push_back(8'h01);
    settle(20000);

    // case 1: a low-power burst with a table load right behind it
    force_low_power = 1'b1;
    send_burst(4);
    send_table(10, 4, 2);
    expected_flags.push_back(8'h02);
    watch_order = 1'b1;
    settle(20000);
    watch_order = 1'b0;
    if (load_done_cycle < 0 || report_cycle < 0) fail("table load or report missing");
    if (load_done_cycle < report_cycle) fail("table load passed the low-power burst");
    force_low_power = 1'b0;

    // case 1: a dropped last symbol with a table load right behind it
    send_symbol(0, 4, -1);
    send_symbol(1, 4, -1);
    send_symbol(2, 4, -1);
    send_symbol(3, 4, 5);
    send_table(20, 4, 3);
    expected_flags.push_back(8'h04);
    settle(20000);
    if (table_model[23] !== 32'(3 * 1000 + 3)) fail("table load behind a dropped last symbol never happened");

    // case 3: the second symbol ends early, so the burst is cancelled and its
    // later symbols are out of sequence
    send_symbol(0, 4, -1);
    send_symbol(1, 4, 3);
    send_symbol(2, 4, -1);
    send_symbol(3, 4, -1);
    expected_flags.push_back(8'h04);
    send_burst(4);
    expected_flags.push_back(8'h01);
    settle(20000);

    // case 3: a front-end reset cuts a table load, designs stop until a full reload
    abort_countdown = 101;
    send_table(0, 256, 4);
    settle(20000);
    if (table_valid) fail("table still valid after a cut load");
    send_burst(4);
    expected_flags.push_back(8'h08);
    settle(20000);
    send_table(0, 256, 5);
    send_burst(4);
    expected_flags.push_back(8'h01);
    settle(20000);

    // case 4: K changes between the third and fourth symbols, and the next
    // burst follows at once; a stalled coefficient stream stretches the design
    lags_at_first.delete();
    coef_stall = 3000;
    send_symbol(0, 4, -1);
    send_symbol(1, 4, -1);
    send_symbol(2, 4, -1);
    send_write(REG_NUM_LAGS, 4);
    send_read(REG_NUM_LAGS);
    send_symbol(3, 4, -1);
    send_burst(4);
    send_read(REG_STATUS);
    expected_flags.push_back(8'h01);
    expected_flags.push_back(8'h01);
    settle(40000);
    if (lags_at_first.size() != 8) begin
      fail($sformatf("%0d symbols reached the lanes", lags_at_first.size()));
    end else begin
      for (int index = 0; index < 4; index++) if (lags_at_first[index] != 4'd8) fail("burst before the change saw the new K");
      for (int index = 4; index < 8; index++) if (lags_at_first[index] != 4'd4) fail("burst after the change kept the old K");
    end

    // reports in burst order, readbacks in between
    $display("reports %0d, readbacks %0d, coefficient sets %0d, folds %0d", report_flags.size(), readbacks.size(), sets_received, folds);
    if (report_flags.size() != expected_flags.size()) begin
      fail($sformatf("%0d burst reports, expected %0d", report_flags.size(), expected_flags.size()));
    end else begin
      for (int index = 0; index < expected_flags.size(); index++) begin
        if (report_flags[index] !== expected_flags[index]) begin
          fail($sformatf("report %0d flags %h, expected %h", index, report_flags[index], expected_flags[index]));
        end
      end
    end
    if (readbacks.size() != 2 || readbacks[0] !== 32'd4) fail("readback of NUM_LAGS");
    if (sets_received != 5) fail($sformatf("%0d coefficient sets, expected 5", sets_received));
    if (folds != 7) fail($sformatf("%0d folds, expected 7", folds));
    if (errors != 0) begin
      $display("tb_control FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_control PASSED");
    $finish;
  end

endmodule
