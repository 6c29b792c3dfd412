`timescale 1ns/1ps

module tb_status;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // control units as wired at the top level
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
  logic        fold_start;
  logic        spread_start;
  logic        cov_start;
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
  logic        re_valid;
  logic [1:0]  re_kind;
  logic [95:0] re_data;
  logic        re_first;
  logic [1:0]  re_pos;
  logic        re_rb_valid;
  logic [95:0] re_rb_avg;
  logic        pw_valid;
  logic [2:0]  pw_addr;
  logic [35:0] pw_data;
  logic        pw_last;
  logic [1:0]  pw_pos;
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
    .re_valid (re_valid), .re_ready (1'b1), .re_kind (re_kind), .re_data (re_data), .re_first (re_first),
    .re_pos (re_pos), .re_rb_valid (re_rb_valid), .re_rb_avg (re_rb_avg),
    .pw_valid (pw_valid), .pw_ready (1'b1), .pw_addr (pw_addr), .pw_data (pw_data), .pw_last (pw_last), .pw_pos (pw_pos)
  );

  trs_cfg u_cfg (
    .clk (clk), .rst_n (rst_n),
    .cfg_wr_valid (cfg_wr_valid), .cfg_wr_addr (cfg_wr_addr), .cfg_wr_data (cfg_wr_data),
    .rd_addr (rb_addr), .rd_data (rb_data),
    .apply_shadow (apply_shadow), .change_pending (change_pending), .history_restart (history_restart),
    .burst_open (burst_open), .design_running (design_running), .history_valid (1'b0), .filters_valid (filters_valid),
    .burst_count (burst_count), .dropped_count (dropped_count), .sequence_error_count (sequence_error_count),
    .clamp_count (clamp_count), .low_power_count (low_power_count), .symbol_cycles (symbol_cycles), .filter_cycles (filter_cycles),
    .doppler_code (8'h00), .delay_code (8'h00), .mean_doppler (16'h0000), .noise (16'h0000),
    .num_rb (num_rb), .next_num_rb (next_num_rb), .num_lags (num_lags), .trs_pos (trs_pos), .class_sep (class_sep),
    .pair_class (pair_class), .pair_valid (pair_valid), .alpha (alpha), .power_min (power_min),
    .noise_floor (noise_floor), .target_start (target_start),
    .tbl_wr_valid (tbl_wr_valid), .tbl_wr_addr (tbl_wr_addr), .tbl_wr_data (tbl_wr_data),
    .tbl_load_ok (tbl_load_ok), .tbl_load_full (tbl_load_full), .tbl_load_bad (tbl_load_bad), .table_valid (table_valid),
    .spread_tbl_rd_valid (1'b0), .spread_tbl_rd_addr (8'h00),
    .cov_tbl_rd_valid (1'b0), .cov_tbl_rd_addr (8'h00), .tbl_rd_data (tbl_rd_data),
    .table_ce (table_ce), .table_we (table_we), .table_addr (table_addr), .table_wd (table_wd), .table_rd (table_rd)
  );

  trs_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n),
    .ev_burst_start (ev_burst_start), .ev_last_header (ev_last_header), .ev_symbol_first (ev_symbol_first),
    .ev_symbol_end (ev_symbol_end), .ev_symbol_pos (ev_symbol_pos), .ev_burst_cancel (ev_burst_cancel),
    .ev_dropped (ev_dropped), .ev_sequence_error (ev_sequence_error), .ev_products_done (1'b0),
    .ev_symbol_flushed (1'b0), .ev_flushed_pos (2'd0),
    .table_valid (table_valid), .change_pending (change_pending), .apply_shadow (apply_shadow),
    .hold_table (hold_table), .hold_burst (hold_burst), .fold_start (fold_start), .fold_done (1'b0),
    .spread_start (spread_start), .spread_done (1'b0), .spread_low_power (1'b0),
    .cov_start (cov_start), .cov_done (1'b0), .clamp_event (1'b0),
    .commit_req (commit_req), .commit_done (commit_done),
    .br_valid (br_valid), .br_ready (br_ready), .br_flags (br_flags),
    .burst_open (burst_open), .design_running (design_running), .burst_count (burst_count),
    .dropped_count (dropped_count), .sequence_error_count (sequence_error_count), .clamp_count (clamp_count),
    .low_power_count (low_power_count), .symbol_cycles (symbol_cycles), .filter_cycles (filter_cycles)
  );

  trs_coef u_coef (
    .clk (clk), .rst_n (rst_n),
    .cw_valid (1'b0), .cw_addr (6'd0), .cw_data (64'd0),
    .commit_req (commit_req), .commit_done (commit_done), .filters_valid (filters_valid),
    .coef_valid (coef_valid), .coef_ready (1'b1), .coef_data (coef_data), .coef_last (coef_last),
    .mem_ren (coefm_ren), .mem_raddr (coefm_raddr), .mem_rdata (coefm_rdata),
    .mem_wen (coefm_wen), .mem_waddr (coefm_waddr), .mem_wdata (coefm_wdata), .mem_wmask (coefm_wmask)
  );

  trs_report u_report (
    .clk (clk), .rst_n (rst_n),
    .br_valid (br_valid), .br_ready (br_ready), .br_flags (br_flags), .burst_count (burst_count),
    .doppler_code (8'h00), .delay_code (8'h00), .mean_doppler (16'h0000), .noise (16'h0000),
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

  // input FIFO stand-in, which offers its head word in every cycle
  typedef struct {
    logic [95:0] data;
    logic last;
    string name;
  } word_t;

  word_t source[$];
  logic source_first = 1'b1;

  function automatic logic [95:0] header(input int kind, input int length, input int address);
    logic [95:0] word;
    word = '0;
    word[95:92] = 4'(kind);
    word[89:80] = 10'(length);
    word[79:72] = 8'(address);
    return word;
  endfunction

  task automatic send_write(input int address, input logic [31:0] value);
    source.push_back('{header(PKT_CFG_WRITE, 1, address), 1'b0, "write header"});
    source.push_back('{{64'b0, value}, 1'b1, "write payload"});
  endtask

  task automatic send_read(input int address);
    source.push_back('{header(PKT_CFG_READ, 0, address), 1'b1, $sformatf("read header of 0x%02h", address)});
  endtask

  // cycle in which the parser took each word, by name
  int taken[string];
  logic waiting;

  assign waiting = rb_valid && !rb_ready;

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      $display("cycle %0d: parser takes the %s%s", cycle, source[0].name, waiting ? " while a readback waits" : "");
      taken[source[0].name] = cycle;
      source_first = source[0].last;
      void'(source.pop_front());
    end
    if (source.size() == 0 || !rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= 1'b1;
      in_data <= source[0].data;
      in_last <= source[0].last;
      in_first <= source_first;
    end
  end

  // readbacks as they leave the report stream
  logic [31:0] readbacks[$];
  logic [7:0] readback_addresses[$];

  always @(posedge clk) begin
    if (rst_n && rpt_valid && rpt_ready) begin
      if (rpt_data[63:56] != RPT_READBACK || !rpt_last) fail($sformatf("report word %h is no readback", rpt_data));
      readback_addresses.push_back(rpt_data[55:48]);
      readbacks.push_back(rpt_data[31:0]);
    end
  end

  // One direction: ALPHA is written while the parser waits in READ behind a
  // stalled report stream, and STATUS is read right behind the write.
  task automatic write_then_status(input string label, input logic [31:0] value, input logic [31:0] shadow_before,
                                   input logic [31:0] status_expected);
    int queued_since;
    int fillers;
    readbacks.delete();
    readback_addresses.delete();
    taken.delete();

    // fill the report queue until a readback waits
    rpt_ready = 1'b0;
    fillers = 0;
    while (!waiting && fillers < 16) begin
      send_read(REG_ALPHA);
      fillers++;
      repeat (4) @(negedge clk);
    end
    if (!waiting) begin
      fail($sformatf("%s: no readback waits after %0d reads on a stalled report stream", label, fillers));
      return;
    end
    $display("cycle %0d: %s: report stream stalled, the parser waits in READ after %0d reads", cycle, label, fillers);

    // the write and the read queue behind the waiting readback
    send_write(REG_ALPHA, value);
    send_read(REG_STATUS);
    queued_since = cycle;
    repeat (10) @(negedge clk);
    if (!waiting || in_ready || !in_valid || source.size() != 3) begin
      fail($sformatf("%s: the write and the read did not queue behind the waiting readback", label));
    end
    $display("cycle %0d: %s: write header, payload and read header queued since cycle %0d, rpt_ready rises",
             cycle, label, queued_since);
    rpt_ready = 1'b1;
    repeat (40) @(negedge clk);

    // the parser must have taken the three words in consecutive cycles
    if (!taken.exists("write header") || !taken.exists("write payload") || !taken.exists("read header of 0x10")) begin
      fail($sformatf("%s: the parser did not take the write and the read", label));
      return;
    end
    if (taken["write payload"] != taken["write header"] + 1 || taken["read header of 0x10"] != taken["write payload"] + 1) begin
      fail($sformatf("%s: write header, payload and read header taken in cycles %0d, %0d and %0d, not back to back",
                     label, taken["write header"], taken["write payload"], taken["read header of 0x10"]));
    end else begin
      $display("%s: write header in cycle t = %0d, payload in t+1, STATUS read header in t+2", label, taken["write header"]);
    end

    // replies in stream order: the fillers, then STATUS
    if (readbacks.size() != fillers + 1) begin
      fail($sformatf("%s: %0d readbacks, expected %0d", label, readbacks.size(), fillers + 1));
      return;
    end
    for (int index = 0; index < fillers; index++) begin
      if (readback_addresses[index] != REG_ALPHA || readbacks[index] !== shadow_before) begin
        fail($sformatf("%s: reply %0d reads %h at 0x%02h, expected ALPHA %h", label, index, readbacks[index],
                       readback_addresses[index], shadow_before));
      end
    end
    if (readback_addresses[fillers] != REG_STATUS) begin
      fail($sformatf("%s: last reply from 0x%02h, expected STATUS", label, readback_addresses[fillers]));
    end else if (readbacks[fillers] !== status_expected) begin
      fail($sformatf("%s: STATUS read %08h, expected %08h (bit 3 change pending)", label, readbacks[fillers], status_expected));
    end else begin
      $display("%s: STATUS read %08h as expected", label, readbacks[fillers]);
    end
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // ALPHA is 64 after reset and no burst applies the shadow copy here, so
    // the active value stays 64 throughout
    write_then_status("new value", 32'd100, 32'd64, 32'h0000_0008);
    write_then_status("active value back", 32'd64, 32'd100, 32'h0000_0000);

    if (errors != 0) begin
      $display("tb_status FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_status PASSED");
    $finish;
  end

endmodule
