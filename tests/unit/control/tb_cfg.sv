`timescale 1ns/1ps

module tb_cfg;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic cfg_wr_valid = 1'b0;
  logic [7:0] cfg_wr_addr = '0;
  logic [31:0] cfg_wr_data = '0;
  logic [7:0] rd_addr = '0;
  logic [31:0] rd_data;
  logic apply_shadow = 1'b0;
  logic change_pending;
  logic history_restart;
  logic burst_open = 1'b0;
  logic design_running = 1'b0;
  logic history_valid = 1'b0;
  logic filters_valid = 1'b0;
  logic [15:0] burst_count = '0;
  logic [15:0] dropped_count = '0;
  logic [15:0] sequence_error_count = '0;
  logic [15:0] clamp_count = '0;
  logic [15:0] low_power_count = '0;
  logic [15:0] symbol_cycles = '0;
  logic [15:0] filter_cycles = '0;
  logic [7:0] doppler_code = '0;
  logic [7:0] delay_code = '0;
  logic [15:0] mean_doppler = '0;
  logic [15:0] noise = '0;
  logic [8:0] num_rb;
  logic [8:0] next_num_rb;
  logic [3:0] num_lags;
  logic [19:0] trs_pos;
  logic [19:0] class_sep;
  logic [11:0] pair_class;
  logic [5:0] pair_valid;
  logic [8:0] alpha;
  logic [31:0] power_min;
  logic [15:0] noise_floor;
  logic [4:0] target_start;
  logic tbl_wr_valid = 1'b0;
  logic [7:0] tbl_wr_addr = '0;
  logic [31:0] tbl_wr_data = '0;
  logic tbl_load_ok = 1'b0;
  logic tbl_load_full = 1'b0;
  logic tbl_load_bad = 1'b0;
  logic table_valid;
  logic spread_tbl_rd_valid = 1'b0;
  logic [7:0] spread_tbl_rd_addr = '0;
  logic cov_tbl_rd_valid = 1'b0;
  logic [7:0] cov_tbl_rd_addr = '0;
  logic [31:0] tbl_rd_data;
  logic table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [31:0] table_wd;
  logic [31:0] table_rd;

  trs_cfg dut (.*);

  trs_sram_256x32 u_table (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wd   (table_wd),
    .rd   (table_rd)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  task automatic check(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) fail($sformatf("%s is %h, expected %h", what, actual, expected));
  endtask

  // register model
  localparam logic [31:0] WRITE_MASK [9] = '{32'h0, 32'h1FF, 32'hF, 32'h1F1F1F1F, 32'h1F1F1F1F, 32'h1FF, 32'hFFFFFFFF, 32'hFFFF, 32'h1F};

  logic [31:0] shadow [9];
  logic [31:0] active [9];

  function automatic logic [31:0] limited(input int address, input logic [31:0] value);
    case (address)
      1: return (value == 0) ? 1 : (value > 273) ? 273 : value;
      2: return (value == 0) ? 1 : (value > 8) ? 8 : value;
      5: return (value == 0) ? 1 : (value > 256) ? 256 : value;
      7: return (value < 32) ? 32 : value;
      default: return value;
    endcase
  endfunction

  function automatic logic [19:0] packed_fields(input logic [31:0] value);
    return {value[28:24], value[20:16], value[12:8], value[4:0]};
  endfunction

  // the pair classes written out from the register description
  task automatic check_pairs();
    int later [6] = '{1, 2, 3, 2, 3, 3};
    int earlier [6] = '{0, 1, 2, 0, 1, 0};
    for (int pair = 0; pair < 6; pair++) begin
      int difference = int'(active[3][8*later[pair] +: 5]) - int'(active[3][8*earlier[pair] +: 5]);
      int found = -1;
      for (int sep_class = 0; sep_class < 4; sep_class++) begin
        if (found < 0 && difference == int'(active[4][8*sep_class +: 5])) found = sep_class;
      end
      if (pair_valid[pair] !== (found >= 0)) fail($sformatf("pair %0d valid %b, expected class %0d", pair, pair_valid[pair], found));
      if (found >= 0 && pair_class[2*pair +: 2] !== 2'(found)) fail($sformatf("pair %0d class %0d, expected %0d", pair, pair_class[2*pair +: 2], found));
    end
  endtask

  task automatic check_active();
    check(32'(num_rb), active[1], "num_rb");
    check(32'(num_lags), active[2], "num_lags");
    check(32'(trs_pos), 32'(packed_fields(active[3])), "trs_pos");
    check(32'(class_sep), 32'(packed_fields(active[4])), "class_sep");
    check(32'(alpha), active[5], "alpha");
    check(power_min, active[6], "power_min");
    check(32'(noise_floor), active[7], "noise_floor");
    check(32'(target_start), active[8], "target_start");
    check(32'(next_num_rb), limited(1, shadow[1]), "next_num_rb");
    check_pairs();
  endtask

  function automatic logic pending_now();
    for (int address = 1; address < 9; address++) begin
      if (limited(address, shadow[address]) != active[address]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // inputs change on the falling edge
  task automatic write(input int address, input logic [31:0] value);
    @(negedge clk);
    cfg_wr_valid = 1'b1;
    cfg_wr_addr = 8'(address);
    cfg_wr_data = value;
    @(negedge clk);
    cfg_wr_valid = 1'b0;
    if (address >= 1 && address <= 8) begin
      shadow[address] = value & WRITE_MASK[address];
    end
  endtask

  task automatic apply();
    logic restart;
    restart = 1'b0;
    for (int address = 1; address <= 4; address++) begin
      if (limited(address, shadow[address]) != active[address]) restart = 1'b1;
    end
    @(negedge clk);
    apply_shadow = 1'b1;
    @(negedge clk);
    apply_shadow = 1'b0;
    for (int address = 1; address < 9; address++) begin
      active[address] = limited(address, shadow[address]);
    end
    check(32'(history_restart), 32'(restart), "history_restart");
    @(negedge clk);
    check(32'(history_restart), 0, "history_restart after one cycle");
  endtask

  // every address within one low clock phase
  task automatic check_readback();
    for (int address = 0; address < 256; address++) begin
      logic [31:0] expected;
      rd_addr = 8'(address);
      #0.001;
      if (address >= 1 && address <= 8) begin
        expected = shadow[address];
      end else begin
        case (address)
          'h00: expected = {16'h4854, 8'h01, 4'h0, 4'(LANES)};
          'h10: expected = {26'b0, filters_valid, history_valid, change_pending, design_running, burst_open, table_valid};
          'h11: expected = 32'(burst_count);
          'h12: expected = 32'(dropped_count);
          'h13: expected = 32'(sequence_error_count);
          'h14: expected = 32'(clamp_count);
          'h15: expected = 32'(low_power_count);
          'h16: expected = 32'(symbol_cycles);
          'h17: expected = 32'(filter_cycles);
          'h18: expected = {8'b0, doppler_code, 8'b0, delay_code};
          'h19: expected = {mean_doppler, noise};
          default: expected = '0;
        endcase
      end
      check(rd_data, expected, $sformatf("readback of %02h", address));
    end
  endtask

  // table port: a read request in cycle t returns data in cycle t + 3
  logic [31:0] table_model [256];
  logic [31:0] read_expect [$];
  logic read_pipe [4];
  logic [31:0] read_data_pipe [4];

  always @(posedge clk) begin
    for (int stage = 3; stage > 0; stage--) begin
      read_pipe[stage] <= read_pipe[stage - 1];
      read_data_pipe[stage] <= read_data_pipe[stage - 1];
    end
    read_pipe[0] <= spread_tbl_rd_valid || cov_tbl_rd_valid;
    read_data_pipe[0] <= table_model[spread_tbl_rd_valid ? spread_tbl_rd_addr : cov_tbl_rd_addr];
    if (read_pipe[2] && rst_n) begin
      if (tbl_rd_data !== read_data_pipe[2]) fail($sformatf("table read %h, expected %h", tbl_rd_data, read_data_pipe[2]));
    end
    if (table_ce && table_we && (spread_tbl_rd_valid || cov_tbl_rd_valid)) fail("table write met a read");
  end

  task automatic table_write(input int address, input logic [31:0] value);
    @(negedge clk);
    tbl_wr_valid = 1'b1;
    tbl_wr_addr = 8'(address);
    tbl_wr_data = value;
    table_model[address] = value;
    @(negedge clk);
    tbl_wr_valid = 1'b0;
  endtask

  task automatic table_end(input logic ok, input logic full);
    @(negedge clk);
    tbl_load_ok = ok;
    tbl_load_full = full;
    tbl_load_bad = !ok;
    @(negedge clk);
    tbl_load_ok = 1'b0;
    tbl_load_full = 1'b0;
    tbl_load_bad = 1'b0;
  endtask

  task automatic table_reads(input int count);
    repeat (count) begin
      @(negedge clk);
      if ($urandom_range(0, 1)) begin
        spread_tbl_rd_valid = 1'b1;
        spread_tbl_rd_addr = 8'($urandom);
        cov_tbl_rd_valid = 1'b0;
      end else begin
        cov_tbl_rd_valid = 1'b1;
        cov_tbl_rd_addr = 8'($urandom);
        spread_tbl_rd_valid = 1'b0;
      end
      @(negedge clk);
      spread_tbl_rd_valid = 1'b0;
      cov_tbl_rd_valid = 1'b0;
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int pending_seen = 0;
    shadow = '{32'h0, 32'd273, 32'd8, 32'h16120804, 32'h120E0A04, 32'd64, 32'h1000, 32'h40, 32'h0};
    active = shadow;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // reset values
    check_active();
    check_readback();
    check(32'(change_pending), 0, "change_pending after reset");
    check(32'(table_valid), 0, "table_valid after reset");

    // status and counters reach the readback
    burst_open = 1'b1;
    history_valid = 1'b1;
    burst_count = 16'h1234;
    dropped_count = 16'hFFFF;
    symbol_cycles = 16'h7A5A;
    doppler_code = 8'h9C;
    delay_code = 8'h31;
    mean_doppler = 16'hF00D;
    noise = 16'h0123;
    check_readback();

    // limits, shadow and apply
    write(1, 0);
    write(2, 32'hFFFF_FFFF);
    write(5, 300);
    write(7, 32'h10);
    write(0, 32'hFFFF_FFFF);
    write(8'h10, 32'hFFFF_FFFF);
    write(8'h40, 32'hFFFF_FFFF);
    @(negedge clk);
    check(32'(change_pending), 1, "change_pending after writes");
    check_readback();
    check_active();
    apply();
    check_active();
    check(32'(change_pending), 0, "change_pending after apply");

    // a write of the active value changes nothing
    write(6, active[6]);
    repeat (2) @(negedge clk);
    check(32'(change_pending), 0, "change_pending after an equal write");

    // random writes, pair classes and applies
    for (int round = 0; round < 400; round++) begin
      int writes;
      writes = $urandom_range(0, 3);
      repeat (writes) begin
        int address;
        logic [31:0] value;
        address = $urandom_range(1, 8);
        value = $urandom;
        if (address == 3 || address == 4) begin
          value = {3'b0, 5'($urandom_range(0, 27)), 3'b0, 5'($urandom_range(0, 27)), 3'b0, 5'($urandom_range(0, 27)), 3'b0, 5'($urandom_range(0, 27))};
          if (address == 4 && $urandom_range(0, 1)) begin
            value[12:8] = value[4:0];
          end
        end
        if ($urandom_range(0, 3) == 0) value = value & 32'h3FF;
        write(address, value);
      end
      @(negedge clk);
      check(32'(change_pending), 32'(pending_now()), "change_pending");
      if (change_pending) pending_seen++;
      check_active();
      if ($urandom_range(0, 1)) begin
        apply();
        check_active();
      end
    end
    check_readback();
    $display("pending changes seen in %0d of 400 rounds", pending_seen);
    if (pending_seen < 50) fail("few pending changes");

    // table valid flag and table port
    for (int address = 0; address < 256; address++) table_write(address, $urandom);
    check(32'(table_valid), 0, "table_valid before the load ended");
    table_end(1'b1, 1'b1);
    check(32'(table_valid), 1, "table_valid after a full load");
    table_reads(300);
    table_write(5, 32'hDEAD_BEEF);
    table_end(1'b1, 1'b0);
    check(32'(table_valid), 1, "table_valid after a partial load");
    table_reads(50);
    table_write(7, 32'h0BAD_F00D);
    table_end(1'b0, 1'b0);
    check(32'(table_valid), 0, "table_valid after a dropped load");
    table_write(9, 32'h1111_2222);
    table_end(1'b1, 1'b0);
    check(32'(table_valid), 0, "table_valid after a partial load on an invalid table");
    table_end(1'b1, 1'b1);
    check(32'(table_valid), 1, "table_valid after a full load");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(32'(table_valid), 0, "table_valid after a core reset");
    table_reads(50);

    if (errors != 0) begin
      $display("tb_cfg FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_cfg PASSED");
    $finish;
  end

endmodule
