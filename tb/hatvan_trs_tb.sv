`include "trs_tb_pkg.sv"
`include "trs_fe_driver.sv"
`include "trs_stream_sink.sv"
`include "trs_coef_scoreboard.sv"
`include "trs_report_scoreboard.sv"
`include "trs_stall_timer.sv"

module hatvan_trs_tb;
  import trs_tb_pkg::*;

  // run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  real core_period_ns = 1.111;
  real fe_period_ns = 2.0345;
  real fe_phase_ns = 0.0;
  real reset_min_ns = 8.2;
  tb_random rng;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  longint core_cycle = 0;

  // ports
  logic        fe_valid;
  logic        fe_ready;
  logic [95:0] fe_data;
  logic        fe_last;
  logic        coef_valid;
  logic        coef_ready;
  logic [63:0] coef_data;
  logic        coef_last;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic [7:0]  scan_out;

  int reports_received;
  int readback_requests;

  hatvan_trs dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .rst_core_n (rst_core_n),
    .rst_fe_n   (rst_fe_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fe_data    (fe_data),
    .fe_last    (fe_last),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_last  (coef_last),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last)
  );

  trs_fe_driver u_fe (
    .clk               (clk_fe),
    .rst_n             (rst_fe_n),
    .core_rst_n        (rst_core_n),
    .ready             (fe_ready),
    .valid             (fe_valid),
    .data              (fe_data),
    .last              (fe_last),
    .reports_received  (reports_received),
    .core_cycle        (core_cycle),
    .readback_requests (readback_requests)
  );

  trs_stream_sink #(.NAME("coef")) u_coef_sink (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (coef_valid),
    .ready (coef_ready),
    .data  (coef_data),
    .last  (coef_last)
  );

  trs_stream_sink #(.NAME("rpt")) u_rpt_sink (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (rpt_valid),
    .ready (rpt_ready),
    .data  (rpt_data),
    .last  (rpt_last)
  );

  trs_coef_scoreboard u_coef_sb (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .valid      (coef_valid),
    .ready      (coef_ready),
    .data       (coef_data),
    .last       (coef_last),
    .core_cycle (core_cycle)
  );

  trs_report_scoreboard u_rpt_sb (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .fe_rst_n          (rst_fe_n),
    .valid             (rpt_valid),
    .ready             (rpt_ready),
    .data              (rpt_data),
    .last              (rpt_last),
    .readback_requests (readback_requests),
    .packets_received  (reports_received)
  );

  // watchdogs
  int fe_limit = WATCHDOG_CYCLES;
  int core_limit = WATCHDOG_CYCLES;
  logic fe_waiting = 1'b0;
  logic coef_waiting = 1'b0;
  logic report_waiting = 1'b0;
  logic readback_waiting = 1'b0;
  longint fe_progress = 0;
  longint coef_progress = 0;
  longint report_progress = 0;
  longint readback_progress = 0;
  logic fe_fired;
  logic coef_fired;
  logic report_fired;
  logic readback_fired;
  realtime deadline = 0;

  always @(posedge clk_fe) begin
    fe_waiting <= fe_valid === 1'b1 && fe_ready !== 1'b1 && rst_core_n && rst_fe_n;
    fe_progress <= u_fe.accepted_words;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    coef_waiting <= rst_core_n && u_coef_sb.outstanding() > 0 && u_fe.idle();
    coef_progress <= u_coef_sb.words_received;
    report_waiting <= rst_core_n && u_rpt_sb.outstanding() > 0 && u_fe.idle();
    report_progress <= u_rpt_sb.words_received;
    readback_waiting <= rst_core_n && rst_fe_n && u_rpt_sb.unanswered() > 0;
    readback_progress <= longint'(u_rpt_sb.readbacks_received);
  end

  trs_stall_timer u_fe_timer (
    .clk      (clk_fe),
    .waiting  (fe_waiting),
    .progress (fe_progress),
    .limit    (fe_limit),
    .fired    (fe_fired)
  );

  trs_stall_timer u_coef_timer (
    .clk      (clk_core),
    .waiting  (coef_waiting),
    .progress (coef_progress),
    .limit    (core_limit),
    .fired    (coef_fired)
  );

  trs_stall_timer u_report_timer (
    .clk      (clk_core),
    .waiting  (report_waiting),
    .progress (report_progress),
    .limit    (core_limit),
    .fired    (report_fired)
  );

  trs_stall_timer u_readback_timer (
    .clk      (clk_core),
    .waiting  (readback_waiting),
    .progress (readback_progress),
    .limit    (core_limit),
    .fired    (readback_fired)
  );

  function automatic void dump_state();
    $display("STATE front end: %s", u_fe.describe());
    $display("STATE coefficient stream: %s", u_coef_sb.describe());
    $display("STATE report stream: %s", u_rpt_sb.describe());
    $display("STATE timers: fe %0d/%0d clk_fe, coef %0d/%0d, report %0d/%0d, readback %0d/%0d clk_core",
             u_fe_timer.age, fe_limit, u_coef_timer.age, core_limit, u_report_timer.age, core_limit,
             u_readback_timer.age, core_limit);
  endfunction

  task automatic watchdog(string stream, int age, int limit, string clock, string what);
    fail($sformatf("watchdog: %s made no progress for %0d %s cycles (limit %0d): %s", stream, age, clock, limit, what));
    dump_state();
    bench_end();
  endtask

  always @(posedge fe_fired) watchdog("front-end stream", u_fe_timer.age, fe_limit, "clk_fe", u_fe.describe());
  always @(posedge coef_fired) watchdog("coefficient stream", u_coef_timer.age, core_limit, "clk_core", u_coef_sb.describe());
  always @(posedge report_fired) watchdog("report stream", u_report_timer.age, core_limit, "clk_core", u_rpt_sb.describe());
  always @(posedge readback_fired) watchdog("readback request", u_readback_timer.age, core_limit, "clk_core", u_rpt_sb.describe());

  // overall run time, extended by the budget of every stimulus handed to the front end
  function automatic void extend_deadline(const ref fe_item_t items[$]);
    packet_t packets[$];
    real core_cycles;
    real fe_cycles;
    core_cycles = 0.0;
    fe_cycles = 0.0;
    split_packets(items, packets);
    foreach (items[i]) begin
      if (items[i].kind == FE_WORD) begin
        core_cycles += RE_CYCLES_WORST;
        fe_cycles += 1 + u_fe.gap_max;
      end else if (items[i].kind == FE_IDLE) begin
        fe_cycles += items[i].count;
      end
    end
    foreach (packets[i]) begin
      if (packets[i].kind == TYPE_TRS) core_cycles += SYMBOL_END_CYCLES;
      if (packets[i].kind == TYPE_TRS && packets[i].symbol == 3) core_cycles += DESIGN_WORST_CYCLES;
    end
    if (deadline < $realtime) deadline = $realtime;
    deadline += (2.0 * (core_cycles * core_period_ns + fe_cycles * fe_period_ns) + WATCHDOG_CYCLES * core_period_ns) * 1ns;
  endfunction

  initial begin
    #1ns;
    forever begin
      #1us;
      if ($realtime > deadline) begin
        fail($sformatf("run time-out: the stimulus budget ended at %t", deadline));
        dump_state();
        bench_end();
      end
    end
  end

  // clocks
  bit clocks_enabled = 1'b0;

  initial begin
    longint period_ps;
    wait (clocks_enabled);
    period_ps = longint'(core_period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk_core = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    longint period_ps;
    wait (clocks_enabled);
    period_ps = longint'(fe_period_ns * 1000.0);
    #(fe_phase_ns * 1ns);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk_fe = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_fe = 1'b0;
    end
  end

  // resets
  task automatic power_on();
    #((fe_phase_ns + reset_min_ns + rng.fraction() * core_period_ns) * 1ns);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
  endtask

  // a core reset alone leaves the front end to finish its open packet
  task automatic core_reset_pulse();
    fe_item_t none[$];
    rst_core_n = 1'b0;
    u_fe.finish_packet_then(none, reports_received);
    #(reset_min_ns * 1ns);
    rst_core_n = 1'b1;
  endtask

  // the front end shares rst_fe_n and drops its open packet
  task automatic fe_reset_pulse();
    fe_item_t none[$];
    rst_fe_n = 1'b0;
    u_fe.abandon(none, reports_received);
    #(reset_min_ns * 1ns);
    rst_fe_n = 1'b1;
  endtask

  // the core reset goes first, so no front-end reset alone can cancel a burst in between
  task automatic both_reset_pulse(real assert_skew_ns, real release_skew_ns, bit core_released_first);
    fe_item_t none[$];
    rst_core_n = 1'b0;
    #(assert_skew_ns * 1ns);
    rst_fe_n = 1'b0;
    u_fe.abandon(none, reports_received);
    #(reset_min_ns * 1ns);
    if (core_released_first) rst_core_n = 1'b1;
    else rst_fe_n = 1'b1;
    #(release_skew_ns * 1ns);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
  endtask

  // case files
  function automatic bit load_case(string name, ref fe_item_t items[$], ref bit [63:0] coef[$], ref int coef_lines[$],
                                   ref report_packet bursts[$], ref report_packet readbacks[$]);
    string folder;
    folder = {cases_dir, "/", name};
    print_case({folder, "/case.txt"});
    if (!read_stimulus({folder, "/stimulus.txt"}, items)) return 1'b0;
    if (!read_expected_coef({folder, "/expected_coef.txt"}, coef, coef_lines)) return 1'b0;
    if (!read_expected_report({folder, "/expected_report.txt"}, bursts, readbacks)) return 1'b0;
    if (items.size() == 0) begin
      fail($sformatf("%s/stimulus.txt holds no words", folder));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic report_packet copy_packet(report_packet source);
    report_packet packet;
    packet = new(source.origin, source.line);
    packet.capture = source.capture;
    foreach (source.data[i]) begin
      packet.data.push_back(source.data[i]);
      packet.mask.push_back(source.mask[i]);
    end
    return packet;
  endfunction

  // dropped is added to every DROPPED field, for a reset that may have counted a packet
  function automatic void expect_case(const ref bit [63:0] coef[$], const ref int coef_lines[$],
                                      const ref report_packet bursts[$], const ref report_packet readbacks[$],
                                      input int dropped);
    report_packet packet;
    u_coef_sb.expect_words(coef, coef_lines);
    foreach (bursts[i]) begin
      packet = copy_packet(bursts[i]);
      packet.data[2][63:48] = packet.data[2][63:48] + 16'(dropped);
      u_rpt_sb.expect_burst(packet);
    end
    foreach (readbacks[i]) begin
      packet = copy_packet(readbacks[i]);
      if (packet.data[0][55:48] == ADDR_DROPPED) packet.data[0][31:0] = packet.data[0][31:0] + 32'(dropped);
      u_rpt_sb.expect_readback(packet);
    end
  endfunction

  task automatic wait_front_end();
    while (u_fe.busy()) @(posedge clk_fe);
  endtask

  task automatic wait_outputs();
    while (u_coef_sb.outstanding() > 0 || u_rpt_sb.outstanding() > 0) @(posedge clk_core);
  endtask

  // late words of a design that should not have run show up within its bound
  task automatic quiet_window();
    repeat (DESIGN_WORST_CYCLES) @(posedge clk_core);
    if (u_rpt_sb.unanswered() > 0) fail($sformatf("%0d readback requests were never answered", u_rpt_sb.unanswered()));
  endtask

  task automatic wait_item(int index);
    while (u_fe.last_item != index) @(u_fe.word_accepted);
  endtask

  // one case folder, run once from reset
  task automatic run_case(string name, bit backpressure);
    fe_item_t items[$];
    bit [63:0] coef[$];
    int coef_lines[$];
    report_packet bursts[$];
    report_packet readbacks[$];
    if (!load_case(name, items, coef, coef_lines, bursts, readbacks)) return;
    if (backpressure) begin
      u_fe.configure(30, 6, seed);
      u_coef_sink.configure(30, seed, 31);
      u_rpt_sink.configure(30, seed, 41);
    end
    power_on();
    expect_case(coef, coef_lines, bursts, readbacks, 0);
    extend_deadline(items);
    u_fe.start(items, reports_received);
    wait_front_end();
    wait_outputs();
    quiet_window();
    if (name == "workload") workload_figures(items, bursts, coef.size() / COEF_SET_WORDS);
  endtask

  function automatic void workload_figures(const ref fe_item_t items[$], const ref report_packet bursts[$], input int sets);
    int lanes;
    int symbol_cycles;
    longint filter_cycles;
    longint symbol_span;
    int designed;
    designed = 0;
    foreach (bursts[i]) designed += bursts[i].data[0][40 + FLAG_DESIGNED];
    symbol_span = 0;
    foreach (u_fe.symbol_spans[i]) begin
      if (u_fe.symbol_spans[i] > symbol_span) symbol_span = u_fe.symbol_spans[i];
    end

    if (!u_rpt_sb.readback_values.exists(int'(ADDR_ID))) begin
      fail("lanes: the ID register was not read back");
    end else begin
      lanes = int'(u_rpt_sb.readback_values[int'(ADDR_ID)][3:0]);
      figure("lanes", lanes);
      if (lanes < MIN_LANES || lanes > MAX_LANES) fail($sformatf("lanes: ID reports %0d lanes, outside 2 to 6", lanes));
      if (!u_rpt_sb.readback_values.exists(int'(ADDR_SYMBOL_CYCLES))) begin
        fail("symbol_cycles: the SYMBOL_CYCLES register was not read back");
      end else begin
        symbol_cycles = int'(u_rpt_sb.readback_values[int'(ADDR_SYMBOL_CYCLES)][15:0]);
        figure("symbol_cycles", symbol_cycles);
        if (symbol_cycles == 0) fail("symbol_cycles: SYMBOL_CYCLES reads 0 after three bursts");
        note($sformatf("SYMBOL_CYCLES %0d, longest symbol payload after its word %0d: %0d clk_core cycles",
                       symbol_cycles, SURE_BEATS + 1, symbol_span));
        if (symbol_span == 0) begin
          fail($sformatf("symbol_cycles: no whole TRS symbol of %0d or more payload words to bound SYMBOL_CYCLES with", SURE_BEATS + 1));
        end else if (symbol_cycles < symbol_span - 2) begin
          fail($sformatf("symbol_cycles: SYMBOL_CYCLES reads %0d, but a symbol's payload took %0d clk_core cycles to enter after its word %0d",
                         symbol_cycles, symbol_span, SURE_BEATS + 1));
        end
        if (symbol_cycles * lanes >= SYMBOL_LIMIT_LANE_CYCLES) begin
          fail($sformatf("symbol_cycles: %0d cycles at %0d lanes is %0d lane-cycles, not under the specification's %0d",
                         symbol_cycles, lanes, symbol_cycles * lanes, SYMBOL_LIMIT_LANE_CYCLES));
        end
      end
    end

    // one coefficient set for every burst, in order
    if (u_fe.burst_end_cycles.size() == 0 || u_fe.burst_end_cycles.size() != sets || designed != sets
        || u_coef_sb.first_valid_cycles.size() != sets) begin
      fail($sformatf("filter_cycles: %0d bursts, %0d designed reports, %0d expected and %0d seen coefficient sets do not pair up",
                     u_fe.burst_end_cycles.size(), designed, sets, u_coef_sb.first_valid_cycles.size()));
    end else begin
      filter_cycles = 0;
      foreach (u_fe.burst_end_cycles[i]) begin
        if (u_coef_sb.first_valid_cycles[i] - u_fe.burst_end_cycles[i] + 1 > filter_cycles) begin
          filter_cycles = u_coef_sb.first_valid_cycles[i] - u_fe.burst_end_cycles[i] + 1;
        end
      end
      figure("filter_cycles", filter_cycles);
      if (filter_cycles >= FILTER_LIMIT_CYCLES) begin
        fail($sformatf("filter_cycles: %0d, not under the specification's %0d", filter_cycles, FILTER_LIMIT_CYCLES));
      end
    end
  endfunction

  // reset tests
  localparam int CORE_SWEEP_POINTS = 12;
  localparam int FE_SWEEP_POINTS = 8;
  localparam int AGAIN_SWEEP_POINTS = 24;
  localparam int SHORT_SYMBOLS_MAX = 7;
  localparam int SHORT_RB = 4;
  localparam int SYMBOL_CYCLES_SLACK = 8;

  typedef bit [31:0] readings_t[int];

  bit [7:0] reset_probe_addresses[$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
                                          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A};
  bit [7:0] state_probe_addresses[$] = '{8'h01, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
                                          8'h10, 8'h11, 8'h12, 8'h13, 8'h18, 8'h19};
  bit [31:0] write_set_a[6] = '{32'h1713_0905, 32'h130E_0904, 32'd128, 32'h0000_2000, 32'h0000_0080, 32'd3};
  bit [31:0] write_set_b[6] = '{32'h1511_0703, 32'h110C_0804, 32'd200, 32'h0000_3000, 32'h0000_0060, 32'd5};

  fe_item_t base_items[$];
  bit [63:0] base_coef[$];
  int base_coef_lines[$];
  report_packet base_bursts[$];
  report_packet base_readbacks[$];
  packet_t base_packets[$];

  // readbacks whose replies the sequence checks itself
  function automatic void make_probe(const ref bit [7:0] addresses[$], ref fe_item_t items[$]);
    report_packet packet;
    items.delete();
    foreach (addresses[i]) begin
      items.push_back(word_item(make_header(TYPE_CFG_READ, 0, 0, addresses[i]), 1'b1));
      packet = new($sformatf("reset sequence readback of 0x%02h", addresses[i]));
      packet.data.push_back({REPORT_READBACK, addresses[i], 48'h0});
      packet.mask.push_back({16'hFFFF, 48'h0});
      packet.capture = 1'b1;
      u_rpt_sb.expect_readback(packet);
    end
    extend_deadline(items);
  endfunction

  task automatic collect(const ref bit [7:0] addresses[$], output readings_t readings);
    while (u_rpt_sb.captured.size() < addresses.size()) @(posedge clk_core);
    readings.delete();
    foreach (addresses[i]) readings[int'(addresses[i])] = 32'(u_rpt_sb.captured.pop_front());
  endtask

  // probe offered from the first cycle later a reset
  task automatic probe_after_reset(const ref bit [7:0] addresses[$], output readings_t readings);
    fe_item_t items[$];
    make_probe(addresses, items);
    u_fe.append(items);
    collect(addresses, readings);
  endtask

  task automatic probe_now(const ref bit [7:0] addresses[$], output readings_t readings);
    fe_item_t items[$];
    make_probe(addresses, items);
    u_fe.start(items, reports_received);
    collect(addresses, readings);
  endtask

  function automatic bit [31:0] reset_value(bit [7:0] address);
    case (address)
      8'h01: return 32'd273;
      8'h02: return 32'd8;
      8'h03: return 32'h1612_0804;
      8'h04: return 32'h120E_0A04;
      8'h05: return 32'd64;
      8'h06: return 32'h0000_1000;
      8'h07: return 32'h0000_0040;
      default: return 32'h0;
    endcase
  endfunction

  // a core reset clears every register; max_dropped allows for a discarded packet tail
  function automatic int check_reset_values(string scenario, readings_t readings, int max_dropped);
    bit [31:0] value;
    bit [31:0] want;
    note($sformatf("%s, DROPPED %0d", scenario, readings[int'(ADDR_DROPPED)]));
    foreach (reset_probe_addresses[i]) begin
      value = readings[int'(reset_probe_addresses[i])];
      want = reset_value(reset_probe_addresses[i]);
      if (reset_probe_addresses[i] == ADDR_ID) begin
        if (value[31:4] != 28'h4854_010 || value[3:0] < MIN_LANES || value[3:0] > MAX_LANES) begin
          fail($sformatf("%s: ID reads %h", scenario, value));
        end
      end else if (reset_probe_addresses[i] == ADDR_DROPPED) begin
        if (value > max_dropped) fail($sformatf("%s: DROPPED reads %0d, at most %0d allowed", scenario, value, max_dropped));
      end else if (value != want) begin
        fail($sformatf("%s: register 0x%02h reads %h, its reset value is %h", scenario, reset_probe_addresses[i], value, want));
      end
    end
    return int'(readings[int'(ADDR_DROPPED)]);
  endfunction

  // the whole base sequence, with exactly its expected outputs
  task automatic replay_full(int dropped);
    expect_case(base_coef, base_coef_lines, base_bursts, base_readbacks, dropped);
    extend_deadline(base_items);
    u_fe.start(base_items, reports_received);
    wait_front_end();
    wait_outputs();
  endtask

  // the base sequence from a core reset until a word has moved, outputs checked as far as they come.
  // the expected words hold only from reset, so the counters, history and configuration that the last
  // replay left are cleared first
  task automatic replay_until(int packet, int beat);
    fe_item_t items[$];
    readings_t readings;
    int index;
    core_reset_pulse();
    probe_after_reset(reset_probe_addresses, readings);
    void'(check_reset_values("core reset before a cut replay", readings, 0));

    index = base_packets[packet].first + beat;
    for (int i = 0; i <= base_packets[packet].last; i++) items.push_back(base_items[i]);
    expect_case(base_coef, base_coef_lines, base_bursts, base_readbacks, 0);
    extend_deadline(items);
    u_fe.start(items, reports_received);
    wait_item(index);
  endtask

  function automatic int find_packet(int kind, int symbol, int occurrence);
    int seen;
    seen = 0;
    foreach (base_packets[i]) begin
      if (base_packets[i].kind == kind && (kind != TYPE_TRS || base_packets[i].symbol == symbol)) begin
        if (seen == occurrence) return i;
        seen++;
      end
    end
    fail($sformatf("resets case: the base sequence has no %s%s number %0d", type_name(kind),
                   kind == TYPE_TRS ? $sformatf(" at position %0d", symbol) : "", occurrence + 1));
    return -1;
  endfunction

  // a configuration write of TRS_POS to TARGET_START; its payload words look like a
  // write of NUM_RB, so a payload word taken for a header shows up in NUM_RB
  function automatic void make_config_write(const ref bit [31:0] values[6], ref fe_item_t items[$]);
    bit [95:0] word;
    items.delete();
    items.push_back(word_item(make_header(TYPE_CFG_WRITE, 0, 6, ADDR_TRS_POS), 1'b0));
    for (int i = 0; i < 6; i++) begin
      word = make_header(TYPE_CFG_WRITE, 0, 1, ADDR_NUM_RB);
      word[31:0] = values[i];
      items.push_back(word_item(word, i == 5));
    end
    extend_deadline(items);
  endfunction

  function automatic void check_kept(string scenario, readings_t earlier, readings_t later, int dropped, int bursts, bit table_valid);
    bit [31:0] status_mask;
    bit [31:0] status_want;
    note($sformatf("%s, STATUS %h, DROPPED %0d, BURST_COUNT %0d", scenario, later[int'(ADDR_STATUS)],
                   later[int'(ADDR_DROPPED)], later[int'(ADDR_BURST_COUNT)]));
    status_mask = (32'h1 << STATUS_TABLE_VALID) | (32'h1 << STATUS_BURST_OPEN) | (32'h1 << STATUS_HISTORY_VALID)
                  | (32'h1 << STATUS_FILTERS_VALID);
    status_want = earlier[int'(ADDR_STATUS)] & status_mask & ~(32'h1 << STATUS_BURST_OPEN);
    status_want[STATUS_TABLE_VALID] = table_valid;
    if ((later[int'(ADDR_STATUS)] & status_mask) != status_want) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", scenario, later[int'(ADDR_STATUS)],
                     status_want, status_mask));
    end
    if (later[int'(ADDR_DROPPED)] != earlier[int'(ADDR_DROPPED)] + dropped) begin
      fail($sformatf("%s: DROPPED went from %0d to %0d, expected %0d more", scenario, earlier[int'(ADDR_DROPPED)],
                     later[int'(ADDR_DROPPED)], dropped));
    end
    if (later[int'(ADDR_BURST_COUNT)] != earlier[int'(ADDR_BURST_COUNT)] + bursts) begin
      fail($sformatf("%s: BURST_COUNT went from %0d to %0d, expected %0d more", scenario,
                     earlier[int'(ADDR_BURST_COUNT)], later[int'(ADDR_BURST_COUNT)], bursts));
    end
    foreach (state_probe_addresses[i]) begin
      case (state_probe_addresses[i])
        ADDR_STATUS, ADDR_DROPPED, ADDR_BURST_COUNT: ;
        default: begin
          if (later[int'(state_probe_addresses[i])] != earlier[int'(state_probe_addresses[i])]) begin
            fail($sformatf("%s: register 0x%02h changed from %h to %h", scenario, state_probe_addresses[i],
                           earlier[int'(state_probe_addresses[i])], later[int'(state_probe_addresses[i])]));
          end
        end
      endcase
    end
  endfunction

  task automatic core_reset_sweep();
    fe_item_t items[$];
    readings_t readings;
    real delta_ns;
    delta_ns = (0.05 + 0.9 * rng.fraction()) * core_period_ns;
    for (int i = 0; i < CORE_SWEEP_POINTS; i++) begin
      make_config_write(write_set_a, items);
      u_fe.start(items, reports_received);
      wait_item(2);
      #((delta_ns + i * core_period_ns) * 1ns);
      core_reset_pulse();
      probe_after_reset(reset_probe_addresses, readings);
      void'(check_reset_values($sformatf("core reset %0d clk_core cycles after beat 2 of a configuration write", i),
                               readings, 1));
    end
  endtask

  // a core reset while the bridge still finishes the previous one
  task automatic core_reset_again_sweep();
    readings_t readings;
    real delta_ns;
    delta_ns = (0.05 + 0.9 * rng.fraction()) * fe_period_ns;
    for (int i = 0; i < AGAIN_SWEEP_POINTS; i++) begin
      core_reset_pulse();
      #((delta_ns + i * fe_period_ns) * 1ns);
      core_reset_pulse();
      probe_after_reset(reset_probe_addresses, readings);
      void'(check_reset_values($sformatf("core reset %0d clk_fe cycles after the release of another", i), readings, 0));
    end
  endtask

  // one symbol's SYMBOL_CYCLES after 0 to 7 shorter symbols, each cancelled by the next
  task automatic symbol_count_sweep(int symbol_packet);
    fe_item_t items[$];
    fe_item_t probe[$];
    readings_t readings;
    report_packet packet;
    bit [7:0] count_address[$];
    bit [95:0] word;
    int first;
    int reference;
    int value;
    count_address = '{ADDR_SYMBOL_CYCLES};
    first = base_packets[symbol_packet].first;
    reference = 0;
    for (int shorter = 0; shorter <= SHORT_SYMBOLS_MAX; shorter++) begin
      core_reset_pulse();
      probe_after_reset(reset_probe_addresses, readings);
      void'(check_reset_values("core reset before a symbol count", readings, 0));

      items.delete();
      word = make_header(TYPE_CFG_WRITE, 0, 1, ADDR_NUM_RB);
      word[31:0] = SHORT_RB;
      items.push_back(word_item(make_header(TYPE_CFG_WRITE, 0, 1, ADDR_NUM_RB), 1'b0));
      items.push_back(word_item(word, 1'b1));
      for (int n = 0; n < shorter; n++) begin
        items.push_back(word_item(make_header(TYPE_TRS, 0, 3 * SHORT_RB, 0), 1'b0));
        for (int j = 1; j <= 3 * SHORT_RB; j++) items.push_back(word_item(base_items[first + j].data, j == 3 * SHORT_RB));
        packet = new($sformatf("cancelled burst report of short symbol %0d", n + 1));
        packet.data.push_back({REPORT_BURST, 8'h00, 8'(1 << FLAG_CANCELLED), 8'h00, 16'(n + 1), 16'h0});
        packet.mask.push_back('1);
        packet.data.push_back(64'h0);
        packet.mask.push_back('1);
        packet.data.push_back(64'h0);
        packet.mask.push_back('1);
        u_rpt_sb.expect_burst(packet);
      end
      word[31:0] = base_packets[symbol_packet].length / 3;
      items.push_back(word_item(make_header(TYPE_CFG_WRITE, 0, 1, ADDR_NUM_RB), 1'b0));
      items.push_back(word_item(word, 1'b1));
      items.push_back(idle_item(SYMBOL_QUIET_CYCLES));
      for (int i = first; i <= base_packets[symbol_packet].last; i++) items.push_back(base_items[i]);
      items.push_back(idle_item(SYMBOL_QUIET_CYCLES));
      extend_deadline(items);
      u_fe.start(items, reports_received);
      make_probe(count_address, probe);
      u_fe.append(probe);
      collect(count_address, readings);
      value = int'(readings[int'(ADDR_SYMBOL_CYCLES)]);
      note($sformatf("SYMBOL_CYCLES %0d after %0d shorter symbols", value, shorter));
      if (shorter == 0) begin
        reference = value;
        if (value == 0) fail("SYMBOL_CYCLES reads 0 after a whole symbol");
      end else if (value > reference + SYMBOL_CYCLES_SLACK || value + SYMBOL_CYCLES_SLACK < reference) begin
        fail($sformatf("SYMBOL_CYCLES reads %0d after %0d shorter symbols, but %0d after none", value, shorter, reference));
      end
    end
    core_reset_pulse();
    probe_after_reset(reset_probe_addresses, readings);
    void'(check_reset_values("core reset after the symbol counts", readings, 0));
  endtask

  task automatic fe_reset_sweep(inout readings_t earlier);
    fe_item_t items[$];
    readings_t later;
    real delta_ns;
    int dropped;
    int changed;
    int distinct;
    bit [31:0] old_value;
    bit [31:0] new_value;
    string scenario;
    delta_ns = (0.05 + 0.9 * rng.fraction()) * fe_period_ns;
    for (int j = 0; j < FE_SWEEP_POINTS; j++) begin
      scenario = $sformatf("front-end reset %0d clk_fe cycles after beat 2 of a configuration write", j);
      if (j % 2 == 0) make_config_write(write_set_a, items);
      else make_config_write(write_set_b, items);
      u_fe.start(items, reports_received);
      wait_item(2);
      #((delta_ns + j * fe_period_ns) * 1ns);
      fe_reset_pulse();
      probe_after_reset(state_probe_addresses, later);

      // every register holds its old or its whole new value
      changed = 0;
      distinct = 0;
      for (int r = 0; r < 6; r++) begin
        old_value = earlier[int'(ADDR_TRS_POS) + r];
        new_value = j % 2 == 0 ? write_set_a[r] : write_set_b[r];
        if (new_value != old_value) distinct++;
        if (later[int'(ADDR_TRS_POS) + r] == new_value && new_value != old_value) begin
          changed++;
        end else if (later[int'(ADDR_TRS_POS) + r] != old_value) begin
          fail($sformatf("%s: register 0x%02h reads %h, neither its old %h nor its new %h", scenario,
                         int'(ADDR_TRS_POS) + r, later[int'(ADDR_TRS_POS) + r], old_value, new_value));
        end
        earlier[int'(ADDR_TRS_POS) + r] = later[int'(ADDR_TRS_POS) + r];
      end
      dropped = int'(later[int'(ADDR_DROPPED)]) - int'(earlier[int'(ADDR_DROPPED)]);
      if (dropped < 0 || dropped > 1) begin
        fail($sformatf("%s: DROPPED went from %0d to %0d, by 0 or 1 allowed", scenario, earlier[int'(ADDR_DROPPED)],
                       later[int'(ADDR_DROPPED)]));
        dropped = 0;
      end else if (dropped == 0 && changed != 0 && changed != distinct) begin
        fail($sformatf("%s: %0d of %0d registers written although no packet was counted as dropped", scenario,
                       changed, distinct));
      end

      // the rest of the core keeps its state
      check_kept(scenario, earlier, later, dropped, 0, earlier[int'(ADDR_STATUS)][STATUS_TABLE_VALID]);
      earlier = later;
    end
  endtask

  // words of the base sequence without its waits for reports, whose counts hold only from its start
  function automatic void base_words(int first_packet, int last_packet, ref fe_item_t items[$]);
    items.delete();
    for (int i = base_packets[first_packet].first; i <= base_packets[last_packet].last; i++) begin
      if (base_items[i].kind != FE_WAIT) items.push_back(base_items[i]);
    end
    extend_deadline(items);
  endfunction

  task automatic run_resets();
    readings_t readings;
    readings_t earlier;
    readings_t later;
    fe_item_t items[$];
    report_packet packet;
    int dropped;
    int table_packet;
    int first_symbol;
    int second_symbol;
    int cut_packets[4];
    int cut_beats[4];
    int beat;

    if (!load_case("resets", base_items, base_coef, base_coef_lines, base_bursts, base_readbacks)) return;
    split_packets(base_items, base_packets);
    table_packet = find_packet(TYPE_TABLE_LOAD, 0, 0);
    first_symbol = find_packet(TYPE_TRS, 0, 0);
    second_symbol = find_packet(TYPE_TRS, 1, 0);
    cut_packets[0] = table_packet;
    cut_packets[1] = first_symbol;
    cut_packets[2] = find_packet(TYPE_TRS, 2, 1);
    cut_packets[3] = find_packet(TYPE_TRS, 3, 1);
    if (table_packet < 0 || first_symbol < 0 || second_symbol < 0 || cut_packets[2] < 0 || cut_packets[3] < 0) return;
    if (base_packets[table_packet].words <= 100 + SURE_BEATS || base_packets[second_symbol].words <= 30 + SURE_BEATS
        || second_symbol != first_symbol + 1) begin
      fail("resets case: the table load or the first TRS symbols do not fit the reset points");
      return;
    end
    cut_beats[0] = 100;
    cut_beats[1] = 0;
    cut_beats[2] = 30;
    cut_beats[3] = base_packets[cut_packets[3]].words - 2;

    // both resets from the start state, first access in the first cycle later them
    power_on();
    probe_after_reset(reset_probe_addresses, readings);
    void'(check_reset_values("power-on reset", readings, 0));
    replay_full(0);

    // core reset alone between packets, with table, history and counters set
    core_reset_pulse();
    probe_after_reset(reset_probe_addresses, readings);
    void'(check_reset_values("core reset between packets", readings, 0));
    replay_full(0);

    // core reset alone in mid-traffic
    foreach (cut_packets[i]) begin
      replay_until(cut_packets[i], cut_beats[i]);
      #((0.1 + 0.8 * rng.fraction()) * fe_period_ns * 1ns);
      core_reset_pulse();
      probe_after_reset(reset_probe_addresses, readings);
      dropped = check_reset_values($sformatf("core reset at beat %0d of %s", cut_beats[i],
                                             type_name(base_packets[cut_packets[i]].kind)), readings, 1);
      replay_full(dropped);
    end

    // core reset in each cycle of a FIFO transfer
    core_reset_sweep();

    // core reset in each cycle of the bridge's recovery from another
    core_reset_again_sweep();

    // one symbol's count after 0 to 7 shorter ones
    symbol_count_sweep(first_symbol);

    // front-end reset alone in a TRS symbol: dropped, burst cancelled with the last estimates, core state kept
    replay_full(0);
    probe_now(state_probe_addresses, earlier);
    packet = new("cancelled burst report after a front-end reset");
    packet.data.push_back({REPORT_BURST, 8'h00, 8'(1 << FLAG_CANCELLED), 8'h00, 16'(earlier[int'(ADDR_BURST_COUNT)] + 1), 16'h0});
    packet.mask.push_back({8'hFF, 8'h00, 8'hFF, 8'h00, 16'hFFFF, 16'h0});
    packet.data.push_back({8'h00, earlier[int'(ADDR_SPREAD)][23:16], 8'h00, earlier[int'(ADDR_SPREAD)][7:0],
                           earlier[int'(ADDR_DOPPLER_NOISE)]});
    packet.mask.push_back('1);
    packet.data.push_back({16'h0, 16'(earlier[int'(ADDR_SEQUENCE_ERRORS)]), 32'h0});
    packet.mask.push_back({16'h0, 16'hFFFF, 32'h0});
    u_rpt_sb.expect_burst(packet);
    base_words(first_symbol, second_symbol, items);
    u_fe.start(items, reports_received);
    wait_item(base_packets[second_symbol].first - base_packets[first_symbol].first + 30);
    #((0.1 + 0.8 * rng.fraction()) * fe_period_ns * 1ns);
    fe_reset_pulse();
    probe_after_reset(state_probe_addresses, later);
    wait_outputs();
    check_kept("front-end reset at beat 30 of the second TRS symbol", earlier, later, 1, 1, 1'b1);
    earlier = later;

    // front-end reset alone in a table load: dropped, table invalid
    base_words(table_packet, table_packet, items);
    u_fe.start(items, reports_received);
    wait_item(100);
    #((0.1 + 0.8 * rng.fraction()) * fe_period_ns * 1ns);
    fe_reset_pulse();
    probe_after_reset(state_probe_addresses, later);
    check_kept("front-end reset at beat 100 of a table load", earlier, later, 1, 0, 1'b0);
    earlier = later;

    // a full reload makes the table valid again
    base_words(table_packet, table_packet, items);
    u_fe.start(items, reports_received);
    wait_front_end();
    probe_now(state_probe_addresses, later);
    check_kept("table reload after a front-end reset", earlier, later, 0, 0, 1'b1);
    earlier = later;

    // front-end reset alone between packets
    fe_reset_pulse();
    probe_after_reset(state_probe_addresses, later);
    check_kept("front-end reset between packets", earlier, later, 0, 0, 1'b1);
    earlier = later;

    // front-end reset in each cycle of a FIFO transfer
    fe_reset_sweep(earlier);

    // both resets together at a random point of the base sequence
    do begin
      cut_packets[0] = rng.range(0, base_packets.size() - 1);
    end while (base_packets[cut_packets[0]].words < 3);
    beat = rng.range(0, base_packets[cut_packets[0]].words - 3);
    replay_until(cut_packets[0], beat);
    #((0.1 + 0.8 * rng.fraction()) * fe_period_ns * 1ns);
    both_reset_pulse(rng.fraction() * fe_period_ns, rng.fraction() * fe_period_ns, rng.chance(50));
    probe_after_reset(reset_probe_addresses, readings);
    void'(check_reset_values($sformatf("both resets at beat %0d of %s", beat, type_name(base_packets[cut_packets[0]].kind)),
                             readings, 0));
    replay_full(0);

    quiet_window();
    figure("reset_recovery_cycles", u_fe.recovery_max);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fe_period_ns=%f", fe_period_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    rng = new(seed, 1);
    fe_phase_ns = rng.fraction() * fe_period_ns;
    if (4.0 * fe_period_ns > reset_min_ns) reset_min_ns = 4.0 * fe_period_ns;
    fe_limit = int'(WATCHDOG_CYCLES * core_period_ns / fe_period_ns) + 1;
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_fe %0.4f ns at phase %0.3f ns, resets of %0.3f ns",
             test_name, seed, core_period_ns, fe_period_ns, fe_phase_ns, reset_min_ns);

    clocks_enabled = 1'b1;

    case (test_name)
      "workload": run_case("workload", 1'b0);
      "backpressure": run_case("backpressure", 1'b1);
      "config", "errors", "small", "uneven", "levels", "holds", "degenerate", "cancel", "lags": run_case(test_name, 1'b0);
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_end();
  end

endmodule
