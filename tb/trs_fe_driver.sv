module trs_fe_driver
  import trs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ready,
  output logic        valid,
  output logic [95:0] data,
  output logic        last,
  input  int          reports_received,
  input  longint      core_cycle,
  output int          readback_requests
);

  fe_item_t items[$];
  int position = 0;
  int offered_item = -1;
  int idle_left = 0;
  bit gap_decided = 1'b0;
  int report_base = 0;
  int gap_percent = 0;
  int gap_max = 1;
  tb_random rng;

  // accepted words
  longint accepted_words = 0;
  int last_item = -1;
  int packet_count = 0;
  int beat = 0;
  bit [95:0] header = '0;
  realtime offered_since = 0;
  longint burst_end_cycles[$];
  longint sure_cycle = 0;
  longint symbol_spans[$];
  event word_accepted;

  // reset tracking for the port checks
  int fe_reset_edges = 0;
  int core_reset_edges = 0;
  int running_edges = 0;
  int recovery_edges = 0;
  int recovery_max = 0;
  bit recovering = 1'b0;
  bit released = 1'b0;

  initial begin
    rng = new(1, 11);
    readback_requests = 0;
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

  function automatic void configure(int percent, int longest, int seed);
    gap_percent = percent;
    gap_max = longest;
    rng = new(seed, 11);
  endfunction

  function automatic bit busy();
    return offered_item >= 0 || idle_left > 0 || position < items.size();
  endfunction

  function automatic bit waiting_on_reports();
    return offered_item < 0 && idle_left == 0 && position < items.size() && items[position].kind == FE_WAIT;
  endfunction

  function automatic bit idle();
    return offered_item < 0 && (position >= items.size() || waiting_on_reports());
  endfunction

  function automatic void start(const ref fe_item_t list[$], input int reports_base);
    if (offered_item >= 0) fail("front end given new stimulus while a word is still offered");
    items = list;
    position = 0;
    idle_left = 0;
    gap_decided = 1'b0;
    last_item = -1;
    report_base = reports_base;
  endfunction

  // the front end shares rst_fe_n, so a reset of it drops the open packet
  function automatic void abandon(const ref fe_item_t list[$], input int reports_base);
    items = list;
    position = 0;
    offered_item = -1;
    idle_left = 0;
    gap_decided = 1'b0;
    beat = 0;
    last_item = -1;
    report_base = reports_base;
  endfunction

  function automatic void append(const ref fe_item_t list[$]);
    foreach (list[i]) items.push_back(list[i]);
  endfunction

  // a core reset alone leaves the front end to finish its open packet
  function automatic void finish_packet_then(const ref fe_item_t list[$], input int reports_base);
    fe_item_t kept[$];
    int packet_end;
    packet_end = -1;
    if (offered_item >= 0 || beat > 0) begin
      packet_end = items.size() - 1;
      for (int i = position; i < items.size(); i++) begin
        if (items[i].kind == FE_WORD && items[i].last) begin
          packet_end = i;
          break;
        end
      end
    end
    for (int i = position; i <= packet_end; i++) begin
      if (items[i].kind == FE_WORD) kept.push_back(items[i]);
    end
    foreach (list[i]) kept.push_back(list[i]);
    items = kept;
    position = 0;
    if (offered_item >= 0) offered_item = 0;
    idle_left = 0;
    report_base = reports_base;
  endfunction

  function automatic string describe();
    fe_item_t item;
    if (offered_item >= 0) begin
      item = items[offered_item];
      return $sformatf("word %0d of packet %0d (%s, beat %0d, stimulus line %0d) offered since %t, waiting on fe_ready",
                       offered_item, beat == 0 ? packet_count + 1 : packet_count,
                       type_name(header_type(beat == 0 ? item.data : header)), beat, item.line, offered_since);
    end
    if (waiting_on_reports()) begin
      return $sformatf("waiting for %0d report packets (R on stimulus line %0d), %0d received",
                       items[position].count, items[position].line, reports_received - report_base);
    end
    if (busy()) return "holding fe_valid low for an idle gap";
    return $sformatf("stimulus finished after %0d words", accepted_words);
  endfunction

  // next word, idle gap or wait
  function automatic void offer_next();
    fe_item_t item;
    forever begin
      if (idle_left > 0) begin
        idle_left--;
        valid <= 1'b0;
        return;
      end
      if (position >= items.size()) begin
        valid <= 1'b0;
        return;
      end
      item = items[position];
      case (item.kind)
        FE_IDLE: begin
          position++;
          idle_left = item.count;
        end
        FE_WAIT: begin
          if (reports_received - report_base < item.count) begin
            valid <= 1'b0;
            return;
          end
          position++;
        end
        default: begin
          if (gap_percent > 0 && !gap_decided) begin
            gap_decided = 1'b1;
            if (rng.chance(gap_percent)) idle_left = rng.range(1, gap_max);
          end
          if (idle_left == 0) begin
            valid <= 1'b1;
            data <= item.data;
            last <= item.last;
            offered_item = position;
            offered_since = $realtime;
            return;
          end
        end
      endcase
    end
  endfunction

  function automatic void accept();
    if (beat == 0) begin
      header = data;
      packet_count++;
      if (header_type(data) == TYPE_CFG_READ && header_length(data) == 0 && last) readback_requests++;
    end
    beat++;
    if (header_type(header) == TYPE_TRS && beat == SURE_BEATS + 2) sure_cycle = core_cycle;

    // a symbol's first payload word has left the FIFO by the time its payload word 17 is taken
    if (last) begin
      if (header_type(header) == TYPE_TRS && beat == header_length(header) + 1 && beat >= SURE_BEATS + 2) begin
        symbol_spans.push_back(core_cycle - sure_cycle);
      end
      if (header_type(header) == TYPE_TRS && header_symbol(header) == 3 && beat > 1) begin
        burst_end_cycles.push_back(core_cycle);
      end
      beat = 0;
    end
    accepted_words++;
    last_item = offered_item;
    position = offered_item + 1;
    offered_item = -1;
    gap_decided = 1'b0;
    ->word_accepted;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      offered_item = -1;
      beat = 0;
      idle_left = 0;
    end else begin
      if (valid && ready) accept();
      if (offered_item < 0) offer_next();
    end
  end

  // fe port rules around resets
  always @(posedge clk) begin
    fe_reset_edges = rst_n ? 0 : fe_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    running_edges = (rst_n && core_rst_n) ? running_edges + 1 : 0;

    // the first edge after an asynchronous assertion still shows the old ready, and at
    // power-on the reset has no falling edge, so it acts one edge later
    if (rst_n && core_rst_n) released = 1'b1;
    if (fe_reset_edges >= (released ? 2 : 3) && ready !== 1'b0) begin
      fail($sformatf("fe_ready is not low %0d clk_fe edges into rst_fe_n", fe_reset_edges));
    end else if (core_reset_edges >= (released ? 2 : 3) && ready !== 1'b0) begin
      fail($sformatf("fe_ready is not low %0d clk_fe edges into rst_core_n", core_reset_edges));
    end
    if (running_edges >= 3 && $isunknown(ready)) fail("fe_ready is unknown");

    if (fe_reset_edges > 0 || core_reset_edges > 0) begin
      recovering = 1'b1;
      recovery_edges = 0;
    end else if (recovering) begin
      recovery_edges++;
      if (ready === 1'b1) begin
        recovering = 1'b0;
        if (recovery_edges > recovery_max) recovery_max = recovery_edges;
      end
    end
  end

endmodule
