`timescale 1ns/1ps

module tb_ctrl;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic ev_burst_start = 1'b0;
  logic ev_last_header = 1'b0;
  logic ev_symbol_first = 1'b0;
  logic ev_symbol_end = 1'b0;
  logic [1:0] ev_symbol_pos = '0;
  logic ev_burst_cancel = 1'b0;
  logic ev_dropped = 1'b0;
  logic ev_sequence_error = 1'b0;
  logic ev_products_done = 1'b0;
  logic ev_symbol_flushed = 1'b0;
  logic [1:0] ev_flushed_pos = '0;
  logic table_valid = 1'b1;
  logic change_pending = 1'b0;
  logic apply_shadow;
  logic hold_table;
  logic hold_burst;
  logic fold_start;
  logic fold_done = 1'b0;
  logic spread_start;
  logic spread_done = 1'b0;
  logic spread_low_power = 1'b0;
  logic cov_start;
  logic cov_done = 1'b0;
  logic clamp_event = 1'b0;
  logic commit_req;
  logic commit_done = 1'b0;
  logic br_valid;
  logic br_ready = 1'b0;
  logic [7:0] br_flags;
  logic burst_open;
  logic design_running;
  logic [15:0] burst_count;
  logic [15:0] dropped_count;
  logic [15:0] sequence_error_count;
  logic [15:0] clamp_count;
  logic [15:0] low_power_count;
  logic [15:0] symbol_cycles;
  logic [15:0] filter_cycles;

  trs_ctrl dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // bursts in start order, as the parser reports them
  typedef enum {OPEN, COMPLETE, CANCELLED} burst_state_t;

  typedef struct {
    burst_state_t state;
    logic last_header;
    logic low_power;
    logic reported;
    logic flushed;
    logic designed;
    logic [7:0] flags;
    int end_cycle;
  } burst_t;

  burst_t bursts[$];
  int open_index = -1;
  int reported_count = 0;
  int design_index = -1;
  int expected_dropped = 0;
  int expected_sequence = 0;
  int expected_clamps = 0;
  int expected_low_power = 0;
  int expected_symbol_max = 0;
  int expected_filter_max = 0;
  int cancel_rate = 30;
  int low_power_rate = 20;
  int commit_stall = 0;

  // symbol timing: first-event cycle of each whole symbol, in order
  int symbol_starts[$];
  int products_due[$];
  int flush_due[$];
  int flush_pos[$];

  // events are driven on the falling edge and sampled on the next rising
  // edge, one cycle after the parser took the word, as in the parser
  task automatic pulse_events(input logic start, input logic last_header, input logic first, input logic symbol_end,
                              input int pos, input logic cancel, input logic dropped, input logic out_of_order);
    ev_burst_start = start;
    ev_last_header = last_header;
    ev_symbol_first = first;
    ev_symbol_end = symbol_end;
    ev_symbol_pos = 2'(pos);
    ev_burst_cancel = cancel;
    ev_dropped = dropped;
    ev_sequence_error = out_of_order;
    @(negedge clk);
    ev_burst_start = 1'b0;
    ev_last_header = 1'b0;
    ev_symbol_first = 1'b0;
    ev_symbol_end = 1'b0;
    ev_burst_cancel = 1'b0;
    ev_dropped = 1'b0;
    ev_sequence_error = 1'b0;
  endtask

  task automatic cancel_open(input logic dropped, input logic out_of_order);
    if (open_index >= 0) begin
      bursts[open_index].state = CANCELLED;
      open_index = -1;
    end
    if (dropped) expected_dropped++;
    if (out_of_order) expected_sequence++;
  endtask

  // one burst from the sender, cancelled somewhere with some probability
  task automatic send_burst();
    int cancel_at = ($urandom_range(0, 99) < cancel_rate) ? $urandom_range(0, 7) : 99;
    burst_t fresh;
    logic restart;
    // a position-0 header waits while hold_burst is high
    @(negedge clk);
    while (hold_burst) @(negedge clk);
    @(negedge clk);
    restart = (open_index >= 0);
    if (restart) cancel_open(1'b0, 1'b0);
    fresh = '{OPEN, 1'b0, ($urandom_range(0, 99) < low_power_rate), 1'b0, 1'b0, 1'b0, 8'h00, 0};
    bursts.push_back(fresh);
    open_index = bursts.size() - 1;
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0, 0, restart, 1'b0, 1'b0);
    for (int pos = 0; pos < 4; pos++) begin
      if (pos > 0) begin
        repeat ($urandom_range(0, 6)) @(negedge clk);
        if (cancel_at == 2 * pos) begin
          // a header out of sequence
          cancel_open(1'b0, 1'b1);
          pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 1'b0, 1'b1);
          return;
        end
        if (pos == 3) bursts[open_index].last_header = 1'b1;
        pulse_events(1'b0, pos == 3, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0);
      end
      @(negedge clk);
      pulse_events(1'b0, 1'b0, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
      symbol_starts.push_back(cycle - 2);
      repeat ($urandom_range(1, 40)) @(negedge clk);
      if (cancel_at == 2 * pos + 1) begin
        // a dropped symbol, or a front-end reset
        void'(symbol_starts.pop_back());
        cancel_open(1'b1, 1'b0);
        pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 1'b1, 1'b0);
        return;
      end
      if (pos == 3) begin
        bursts[open_index].state = COMPLETE;
        bursts[open_index].end_cycle = cycle - 1;
        open_index = -1;
      end
      schedule_symbol(pos);
      pulse_events(1'b0, 1'b0, 1'b0, 1'b1, pos, 1'b0, 1'b0, 1'b0);
      if (cancel_at == 0 && pos == 1) begin
        // the sender abandons the burst, and the next start cancels it
        return;
      end
    end
  endtask

  // the lanes finish and flush each whole symbol some time later, in order
  task automatic schedule_symbol(input int pos);
    int due = cycle + $urandom_range(4, 200);
    if (products_due.size() != 0 && products_due[$] >= due) due = products_due[$] + 1;
    products_due.push_back(due);
    due = due + $urandom_range(2, 80);
    if (flush_due.size() != 0 && flush_due[$] >= due) due = flush_due[$] + 1;
    flush_due.push_back(due);
    flush_pos.push_back(pos);
  endtask

  always @(negedge clk) begin
    ev_products_done = 1'b0;
    ev_symbol_flushed = 1'b0;
    if (products_due.size() != 0 && products_due[0] <= cycle) begin
      int start;
      void'(products_due.pop_front());
      start = symbol_starts.pop_front();
      ev_products_done = 1'b1;
      if (cycle - start > expected_symbol_max) expected_symbol_max = (cycle - start > 65535) ? 65535 : cycle - start;
    end
    if (flush_due.size() != 0 && flush_due[0] <= cycle) begin
      void'(flush_due.pop_front());
      ev_symbol_flushed = 1'b1;
      ev_flushed_pos = 2'(flush_pos.pop_front());
      if (ev_flushed_pos == 2'd3) begin
        for (int index = 0; index < bursts.size(); index++) begin
          if (bursts[index].state == COMPLETE && !bursts[index].flushed) begin
            bursts[index].flushed = 1'b1;
            break;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // design units: each answers its start after a random delay
  int fold_timer = -1;
  int spread_timer = -1;
  int cov_timer = -1;
  int commit_timer = -1;
  logic clamped_now = 1'b0;

  always @(negedge clk) begin
    fold_done = 1'b0;
    spread_done = 1'b0;
    spread_low_power = 1'b0;
    cov_done = 1'b0;
    commit_done = 1'b0;
    clamp_event = 1'b0;
    if (fold_timer == 0) begin
      fold_done = 1'b1;
      if (!table_valid) begin
        bursts[design_index].flags = 8'h08;
      end
    end
    if (spread_timer == 0) begin
      spread_done = 1'b1;
      spread_low_power = bursts[design_index].low_power;
      if (bursts[design_index].low_power) begin
        bursts[design_index].flags = 8'h02;
        expected_low_power++;
      end
    end
    if (cov_timer > 0 && $urandom_range(0, 30) == 0) begin
      clamp_event = 1'b1;
      clamped_now = 1'b1;
      expected_clamps++;
    end
    if (cov_timer == 0) cov_done = 1'b1;
    if (commit_timer == 0) begin
      commit_done = 1'b1;
      bursts[design_index].flags = clamped_now ? 8'h11 : 8'h01;
      if (cycle - bursts[design_index].end_cycle > expected_filter_max) begin
        expected_filter_max = (cycle - bursts[design_index].end_cycle > 65535) ? 65535 : cycle - bursts[design_index].end_cycle;
      end
    end
    if (fold_timer >= 0) fold_timer--;
    if (spread_timer >= 0) spread_timer--;
    if (cov_timer >= 0) cov_timer--;
    if (commit_timer >= 0) commit_timer--;
  end

  // starts, sampled on the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (fold_start) begin
        // the oldest unreported burst must be complete and flushed
        design_index = reported_count;
        if (design_index >= bursts.size() || bursts[design_index].state != COMPLETE) fail("fold for a burst that is not complete");
        else if (!bursts[design_index].flushed) fail("fold before the last flush");
        if (fold_timer >= 0 || spread_timer >= 0 || cov_timer >= 0 || commit_timer >= 0) fail("fold while a design step runs");
        fold_timer = $urandom_range(0, 20);
      end
      if (spread_start) begin
        if (!table_valid) fail("spread estimate on an invalid table");
        spread_timer = $urandom_range(0, 60);
      end
      if (cov_start) begin
        clamped_now = 1'b0;
        cov_timer = $urandom_range(0, 100);
      end
      if (commit_req) begin
        commit_timer = (commit_stall != 0 && $urandom_range(0, 3) == 0) ? $urandom_range(200, 2000) : $urandom_range(0, 30);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // reports, holds and status. The unit's registers show the burst list as it
  // stood at the rising edge before, so the list is compared through a copy.
  typedef struct {
    logic table_user;
    int unreported;
    logic open;
    logic open_last;
    logic complete_left;
    int dropped;
    int sequence_errors;
    int clamps;
    int low_power;
    int symbol_max;
    int filter_max;
  } view_t;

  view_t seen = '{1'b0, 0, 1'b0, 1'b0, 1'b0, 0, 0, 0, 0, 0, 0};
  logic br_waiting = 1'b0;
  logic [7:0] br_flags_held;
  logic apply_expected = 1'b0;
  int burst_total = 0;
  int flag_counts[8];
  int restarts = 0;
  int cancels_in_design = 0;
  int pending_holds = 0;
  int full_holds = 0;

  function automatic int saturated(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (br_waiting && (!br_valid || br_flags !== br_flags_held)) fail("report request dropped before it moved");
      if (br_valid && br_ready) begin
        if (reported_count >= bursts.size()) begin
          fail("report without a burst");
        end else begin
          burst_t head;
          head = bursts[reported_count];
          if (head.state == OPEN) fail("report for an open burst");
          if (head.state == CANCELLED && br_flags !== 8'h04) fail($sformatf("cancelled burst reported %h", br_flags));
          if (head.state == COMPLETE && br_flags !== head.flags) fail($sformatf("burst %0d reported %h, expected %h", reported_count, br_flags, head.flags));
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (br_flags[bit_index]) flag_counts[bit_index]++;
          end
          reported_count++;
          burst_total++;
          if (burst_count !== 16'(saturated(burst_total))) fail("burst_count at the report");
        end
      end
      br_waiting = br_valid && !br_ready;
      br_flags_held = br_flags;

      if (hold_table !== seen.table_user) fail($sformatf("hold_table %b, expected %b", hold_table, seen.table_user));
      if (burst_open !== seen.open) fail("burst_open");
      if (design_running !== seen.complete_left) fail("design_running");
      if (hold_burst !== ((change_pending && (seen.unreported != 0 || seen.open_last)) || (seen.unreported + int'(seen.open) >= 4))) begin
        fail($sformatf("hold_burst %b with %0d bursts waiting", hold_burst, seen.unreported));
      end
      if (hold_burst && change_pending && seen.unreported != 0) pending_holds++;
      if (hold_burst && seen.unreported + int'(seen.open) >= 4) full_holds++;
      if (ev_burst_cancel && design_running) cancels_in_design++;
      if (ev_burst_cancel && ev_burst_start) restarts++;
      if (apply_shadow !== apply_expected) fail("apply_shadow");
      apply_expected = ev_burst_start;
      if (dropped_count !== 16'(saturated(seen.dropped))) fail("dropped_count");
      if (sequence_error_count !== 16'(saturated(seen.sequence_errors))) fail("sequence_error_count");
      if (clamp_count !== 16'(saturated(seen.clamps))) fail("clamp_count");
      if (low_power_count !== 16'(saturated(seen.low_power))) fail("low_power_count");
      if (symbol_cycles !== 16'(seen.symbol_max)) fail($sformatf("symbol_cycles %0d, expected %0d", symbol_cycles, seen.symbol_max));
      if (filter_cycles !== 16'(seen.filter_max)) fail($sformatf("filter_cycles %0d, expected %0d", filter_cycles, seen.filter_max));
    end

    // what the registers will show after this edge
    seen.table_user = 1'b0;
    seen.unreported = 0;
    seen.complete_left = 1'b0;
    for (int index = reported_count; index < bursts.size(); index++) begin
      if (bursts[index].state != OPEN) seen.unreported++;
      if (bursts[index].last_header) seen.table_user = 1'b1;
      if (bursts[index].state == COMPLETE) seen.complete_left = 1'b1;
    end
    seen.open = (open_index >= 0);
    seen.open_last = (open_index >= 0) && bursts[open_index].last_header;
    seen.dropped = expected_dropped;
    seen.sequence_errors = expected_sequence;
    seen.clamps = expected_clamps;
    seen.low_power = expected_low_power;
    seen.symbol_max = expected_symbol_max;
    seen.filter_max = expected_filter_max;
  end

  // report acceptance, table loads between designs and configuration changes
  int ready_rate = 70;

  always @(negedge clk) begin
    br_ready = ($urandom_range(0, 99) < ready_rate);
    if (!hold_table && $urandom_range(0, 199) == 0) table_valid = !table_valid;
    if (apply_shadow) change_pending = 1'b0;
    else if ($urandom_range(0, 299) == 0) change_pending = 1'b1;
  end

  initial begin
    int rounds = 400;
    if ($value$plusargs("rounds=%d", rounds)) ;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // normal traffic with cancels in every phase of the design before them
    for (int round = 0; round < rounds; round++) begin
      send_burst();
      repeat ($urandom_range(0, 300)) @(negedge clk);
    end

    // a stalled coefficient stream: commits wait, cancels and ends queue up
    commit_stall = 1;
    ready_rate = 30;
    cancel_rate = 60;
    for (int round = 0; round < rounds; round++) begin
      send_burst();
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
    commit_stall = 0;
    ready_rate = 70;

    // close an open burst and let every report leave
    if (open_index >= 0) begin
      cancel_open(1'b1, 1'b0);
      pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 1'b1, 1'b0);
    end
    repeat (6000) @(negedge clk);
    if (reported_count != bursts.size()) fail($sformatf("%0d of %0d bursts reported", reported_count, bursts.size()));

    // counters saturate
    ev_dropped = 1'b1;
    ev_sequence_error = 1'b1;
    repeat (70000) begin
      expected_dropped++;
      expected_sequence++;
      @(negedge clk);
    end
    ev_dropped = 1'b0;
    ev_sequence_error = 1'b0;
    repeat (4) @(negedge clk);

    $display("bursts %0d, reported %0d, designed %0d, low power %0d, cancelled %0d, table invalid %0d, clamped %0d",
             bursts.size(), burst_total, flag_counts[0], flag_counts[1], flag_counts[2], flag_counts[3], flag_counts[4]);
    $display("restarts %0d, cancels during a design %0d, pending holds %0d, full holds %0d, symbol_cycles %0d, filter_cycles %0d",
             restarts, cancels_in_design, pending_holds, full_holds, symbol_cycles, filter_cycles);
    if (flag_counts[0] == 0 || flag_counts[1] == 0 || flag_counts[2] == 0 || flag_counts[3] == 0 || flag_counts[4] == 0
        || restarts == 0 || cancels_in_design == 0 || pending_holds == 0 || full_holds == 0) begin
      fail("a case was never reached");
    end
    if (errors != 0) begin
      $display("tb_ctrl FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_ctrl PASSED");
    $finish;
  end

endmodule
