module cdc_formal #(
  parameter int DEPTH = 8,
  parameter int CORE_EDGES_MIN = 1,
  parameter int CORE_EDGES_MAX = 2
) (
  input logic clk_fe,
  input logic clk_core,
  input logic rst_fe_n,
  input logic rst_core_n,
  input logic fe_valid,
  input logic fe_last,
  input logic out_ready,
  input logic mark_a,
  input logic mark_b
);

  logic        fe_ready;
  logic [95:0] fe_data;
  logic        out_valid;
  logic [95:0] out_data;
  logic        out_last;
  logic        out_first;
  logic        out_abort;

  trs_fe_cdc #(
    .DEPTH (DEPTH)
  ) dut (
    .clk_fe      (clk_fe),
    .clk_core    (clk_core),
    .rst_fe_n    (rst_fe_n),
    .rst_core_n  (rst_core_n),
    .test_enable (1'b0),
    .fe_valid    (fe_valid),
    .fe_ready    (fe_ready),
    .fe_data     (fe_data),
    .fe_last     (fe_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_first   (out_first),
    .out_abort   (out_abort)
  );

  // two words are tracked, A and then B. bit 0 marks A and bit 1 marks B,
  // every other word carries zeros there.
  logic a_sent = 1'b0;
  logic b_sent = 1'b0;
  logic a_left = 1'b0;
  logic b_left = 1'b0;

  assign fe_data = {94'd0, mark_b & a_sent & ~b_sent, mark_a & ~a_sent};

  // clk_fe side
  logic fe_started = 1'b0;
  logic fe_reset_last = 1'b1;
  logic fe_reset_after_a = 1'b0;
  logic fe_reset_after_a_left = 1'b0;
  logic b_after_reset = 1'b0;
  logic [2:0] fe_reset_starts = 3'd0;

  // core reset starts are counted, since two of them can fall between two
  // clk_fe edges with the core idle after each when three clk_core edges
  // fit in a clk_fe cycle. the count only has to tell those apart from none.
  localparam int RESET_COUNT_BITS = $clog2((CORE_EDGES_MAX + 1) / 2 + 1);

  logic fe_accept;
  logic [RESET_COUNT_BITS-1:0] core_reset_count = '0;
  logic [RESET_COUNT_BITS-1:0] core_reset_count_fe = '0;
  logic core_in_reset = 1'b0;
  logic [2:0] fe_edges_since_core_reset = 3'd7;
  logic core_reset_recent;
  logic a_doomed = 1'b0;

  assign fe_accept = fe_valid & fe_ready & rst_fe_n;

  // a word accepted in the four clk_fe edges after a core reset began may
  // still be discarded, since the clear sequence follows the reset
  assign core_reset_recent = core_in_reset || (core_reset_count != core_reset_count_fe) || (fe_edges_since_core_reset < 3'd4);

  always_ff @(posedge clk_fe) begin
    core_reset_count_fe <= core_reset_count;
    if (core_in_reset || core_reset_count != core_reset_count_fe) begin
      fe_edges_since_core_reset <= 3'd1;
    end else if (fe_edges_since_core_reset != 3'd7) begin
      fe_edges_since_core_reset <= fe_edges_since_core_reset + 3'd1;
    end
    if (fe_accept & fe_data[0]) begin
      a_doomed <= core_reset_recent;
    end
    // a core reset in the same step as the acceptance shows up one edge later
    if (a_sent & (core_in_reset | (core_reset_count != core_reset_count_fe))) begin
      a_doomed <= 1'b1;
    end
  end

  always_ff @(posedge clk_fe) begin
    fe_started <= fe_started | ~rst_fe_n;
    fe_reset_last <= ~rst_fe_n;
    if (~rst_fe_n & ~fe_reset_last) begin
      fe_reset_starts <= fe_reset_starts + 3'd1;
    end
    if (fe_accept & fe_data[0]) begin
      a_sent <= 1'b1;
    end
    if (fe_accept & fe_data[1]) begin
      b_sent <= 1'b1;
      b_after_reset <= fe_reset_after_a_left;
    end
    if (~rst_fe_n & a_sent) begin
      fe_reset_after_a <= 1'b1;
    end
    if (~rst_fe_n & a_left) begin
      fe_reset_after_a_left <= 1'b1;
    end
  end

  // clk_core side
  logic core_started = 1'b0;
  logic a_core_cut = 1'b0;
  logic a_aborted = 1'b0;
  logic a_left_aborted = 1'b0;
  logic reset_core_after_a_left = 1'b0;
  logic [2:0] fe_reset_seen = 3'd0;
  logic [2:0] abort_credit = 3'd0;
  logic [3:0] credit_next;
  logic held = 1'b0;
  logic [1:0] held_tag = 2'd0;

  logic out_fire;
  logic core_abort;
  logic started;

  assign out_fire = out_valid & out_ready & rst_core_n;
  assign core_abort = out_abort & rst_core_n;
  assign started = fe_started & core_started;
  assign credit_next = {1'b0, abort_credit} + {1'b0, fe_reset_starts - fe_reset_seen} - {3'd0, core_abort};

  always_ff @(posedge clk_core) begin
    core_started <= core_started | ~rst_core_n;
    core_in_reset <= ~rst_core_n;
    if (~rst_core_n & ~core_in_reset) begin
      core_reset_count <= core_reset_count + RESET_COUNT_BITS'(1);
    end
    if (out_fire & out_data[0]) begin
      a_left <= 1'b1;
    end
    if (out_fire & out_data[1]) begin
      b_left <= 1'b1;
    end
    if (~rst_core_n & a_sent) begin
      a_core_cut <= 1'b1;
    end
    if (core_abort & fe_reset_after_a) begin
      a_aborted <= 1'b1;
    end
    if (core_abort & fe_reset_after_a_left) begin
      a_left_aborted <= 1'b1;
    end
    if (~rst_core_n & a_left) begin
      reset_core_after_a_left <= 1'b1;
    end
    fe_reset_seen <= fe_reset_starts;
    if (credit_next > 4'd6) begin
      abort_credit <= 3'd6;
    end else begin
      abort_credit <= 3'(credit_next);
    end
    held <= out_valid & ~out_ready & rst_core_n;
    held_tag <= out_data[1:0];
  end

  // checks at clk_core, in groups that are proved one at a time
  always @(posedge clk_core) begin
    if (started) begin
`ifdef CHECK_DUPLICATES
      // each tracked word leaves at most once, and only after it was accepted
      assert (!(out_fire && out_data[0]) || (a_sent && !a_left));
      assert (!(out_fire && out_data[1]) || (b_sent && !b_left));
`endif
`ifdef CHECK_ORDER
      // order, and no word lost without a reset
      assert (!(out_fire && out_data[0]) || !b_left);
      assert (!(out_fire && out_data[1]) || a_left || fe_reset_after_a || a_core_cut || a_doomed);
`endif
`ifdef CHECK_STALE
      // nothing from before a front-end reset after its abort
      assert (!(out_fire && out_data[0]) || !a_aborted);
      // nothing from before a core reset
      assert (!(out_fire && out_data[0]) || !a_core_cut);
`endif
`ifdef CHECK_ABORTS
      // once a word has left, a front-end reset is answered by an abort
      // before any later word, unless the core was reset in between
      assert (!(out_fire && out_data[1] && b_after_reset) || a_left_aborted || reset_core_after_a_left);
      // no abort without a front-end reset to answer
      assert (!core_abort || abort_credit != 3'd0 || fe_reset_starts != fe_reset_seen);
`endif
`ifdef CHECK_HELD
      // a held word stays until it moves, unless a front-end reset cut it
      if (held && rst_core_n) begin
        assert ((out_valid && out_data[1:0] == held_tag) || abort_credit != 3'd0 || fe_reset_starts != fe_reset_seen);
      end
`endif
    end
  end

`ifdef CHECK_READY
  // checks at clk_fe
  always @(posedge clk_fe) begin
    if (started && fe_reset_last) begin
      assert (!fe_ready);
    end
  end
`endif

  // both resets start asserted and stay so for the minimum length, counted
  // from the first edge of the other clock, which flushes the synchronizers
  // that power up at random. later resets may be as short as one edge.
  logic fe_clocked = 1'b0;
  logic core_clocked = 1'b0;
  logic [2:0] power_up_fe_edges = 3'd0;
  logic [2:0] power_up_core_edges = 3'd0;
  logic power_up;

  assign power_up = (power_up_fe_edges < 3'd4) || (power_up_core_edges < 3'd7);

  always_ff @(posedge clk_fe) begin
    fe_clocked <= 1'b1;
    if (core_clocked && power_up_fe_edges != 3'd7) begin
      power_up_fe_edges <= power_up_fe_edges + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_clocked <= 1'b1;
    if (fe_clocked && power_up_core_edges != 3'd7) begin
      power_up_core_edges <= power_up_core_edges + 3'd1;
    end
  end

  // clk_core edges between two clk_fe edges: one or two at 900 MHz, two or
  // three at 1 GHz. the 1 GHz tasks still allow one, since a clk_fe cycle is
  // only 34.5 ps longer than two clk_core cycles there. an edge at the same
  // step as the later clk_fe edge counts toward the maximum but not the
  // minimum.
  localparam int EDGE_BITS = $clog2(CORE_EDGES_MAX + 2);

  logic [EDGE_BITS-1:0] core_edges_in_fe_cycle = '0;
  logic fe_edge_parity = 1'b0;
  logic core_edge_parity = 1'b0;

  always_ff @(posedge clk_fe) begin
    fe_edge_parity <= ~fe_edge_parity;
  end

  always_ff @(posedge clk_core) begin
    core_edge_parity <= fe_edge_parity;
    if (core_edge_parity != fe_edge_parity) begin
      core_edges_in_fe_cycle <= EDGE_BITS'(1);
    end else if (core_edges_in_fe_cycle != '1) begin
      core_edges_in_fe_cycle <= core_edges_in_fe_cycle + EDGE_BITS'(1);
    end
  end

  always @(posedge clk_fe) begin
    if (fe_clocked) begin
      assume (core_edge_parity == fe_edge_parity);
      if (CORE_EDGES_MIN > 1) begin
        assume (core_edges_in_fe_cycle >= EDGE_BITS'(CORE_EDGES_MIN));
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_clocked) begin
      assume (core_edge_parity != fe_edge_parity || core_edges_in_fe_cycle < EDGE_BITS'(CORE_EDGES_MAX));
    end
  end

  always @* begin
    if (power_up) begin
      assume (!rst_fe_n);
      assume (!rst_core_n);
    end
  end

  // progress: the reach task must find a trace that breaks this, a word
  // moving after a front-end reset that an abort answered
`ifdef CHECK_REACH
  always @(posedge clk_core) begin
    if (started) begin
      assert (!(out_fire && out_data[1] && b_after_reset && a_left_aborted));
    end
  end
`endif

  // ratio: the ratio task must find a trace that breaks this, a word that
  // leaves at the last clk_core edge that the ratio allows in a clk_fe cycle
`ifdef CHECK_RATIO
  always @(posedge clk_core) begin
    if (started) begin
      assert (!(out_fire && core_edge_parity == fe_edge_parity && core_edges_in_fe_cycle == EDGE_BITS'(CORE_EDGES_MAX - 1)));
    end
  end
`endif

`ifdef LEMMA_BRIDGE
  // bridge lemmas, asserted at every step once power-up has ended
  localparam logic [2:0] STATE_RUN = 3'd0;
  localparam logic [2:0] STATE_STOP = 3'd1;
  localparam logic [2:0] STATE_CLEAR = 3'd2;
  localparam logic [2:0] STATE_RELEASE = 3'd3;
  localparam logic [2:0] STATE_RELEASE_RESET = 3'd4;
  localparam int ADDR_BITS = $clog2(DEPTH);

  // a synchronizer chain is {last input, first stage, second stage}
  function automatic logic chain_full(input logic value, input logic [2:0] chain);
    return chain == {3{value}};
  endfunction

  // a stage holds the new value only where every earlier stage holds it
  function automatic logic chain_toward(input logic value, input logic [2:0] chain);
    return (chain[0] != value || chain[1] == value) && (chain[1] != value || chain[2] == value);
  endfunction

  logic settled;
  logic released;
  logic [2:0] fe_state;
  logic stop;
  logic ack;
  logic request;
  logic [2:0] stop_chain;
  logic [2:0] ack_chain;
  logic [2:0] request_chain;
  logic [2:0] cut_chain;
  logic echo;
  logic cut_seen;
  logic fifo_clear;

  // the front end enters its wait state only at the first edge of a reset
  logic wait_counted = 1'b0;

  always_ff @(posedge clk_fe) begin
    if (fe_state != STATE_RELEASE_RESET) begin
      wait_counted <= !rst_fe_n && !fe_reset_last;
    end
  end

  assign settled = !power_up;
  assign released = fe_state == STATE_RELEASE || (fe_state == STATE_RELEASE_RESET && wait_counted);
  assign fe_state = dut.fe_state;
  assign stop = dut.fe_stop;
  assign ack = dut.core_ack;
  assign request = dut.core_req;
  assign stop_chain = {dut.u_fe_stop_sync.last_d, dut.u_fe_stop_sync.sync_first, dut.u_fe_stop_sync.sync_second};
  assign ack_chain = {dut.u_core_ack_sync.last_d, dut.u_core_ack_sync.sync_first, dut.u_core_ack_sync.sync_second};
  assign request_chain = {dut.u_core_req_sync.last_d, dut.u_core_req_sync.sync_first, dut.u_core_req_sync.sync_second};
  assign cut_chain = {dut.u_fe_cut_sync.last_d, dut.u_fe_cut_sync.sync_first, dut.u_fe_cut_sync.sync_second};

  // a core reset during a stop sequence can be served by that sequence. its
  // request then still travels to the front end, which may stop once more.
  assign echo = (|request_chain) && !request;
  assign cut_seen = dut.fe_cut || (|cut_chain) || dut.abort_owed;

  // nothing written since the last clear, nothing in flight, nothing read
  assign fifo_clear = dut.write_pointer == '0 && dut.write_gray == '0 && !dut.in_valid
    && {dut.u_write_gray_sync.last_d, dut.u_write_gray_sync.sync_first, dut.u_write_gray_sync.sync_second} == '0
    && (ack || (dut.read_pointer == '0 && dut.read_gray == '0 && !dut.out_valid));

  // receiving edges since a synchronizer input last changed, up to three
  function automatic logic [1:0] age_step(input logic changed, input logic [1:0] age);
    return changed ? 2'd1 : (age == 2'd3 ? 2'd3 : age + 2'd1);
  endfunction

  logic [1:0] stop_age = 2'd0;
  logic [1:0] cut_age = 2'd0;
  logic [1:0] write_age = 2'd0;
  logic [ADDR_BITS:0] write_last;
  logic [ADDR_BITS:0] write_first;
  logic [ADDR_BITS:0] write_second;

  assign write_last = dut.u_write_gray_sync.last_d;
  assign write_first = dut.u_write_gray_sync.sync_first;
  assign write_second = dut.u_write_gray_sync.sync_second;

  always_ff @(posedge clk_core) begin
    stop_age <= age_step(dut.fe_stop != dut.u_fe_stop_sync.last_d, stop_age);
    cut_age <= age_step(dut.fe_cut != dut.u_fe_cut_sync.last_d, cut_age);
    write_age <= age_step(dut.write_gray != write_last, write_age);
  end

  // the read pointer powers up at random until the first stop reaches the
  // core, and the core's request stays high from power-up until then
  logic read_cleared = 1'b0;
  logic request_held = 1'b1;
  logic [1:0] fall_age = 2'd0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n && dut.fe_stop_core) begin
      request_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (!request_held && fall_age != 2'd3) begin
      fall_age <= fall_age + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (dut.fe_stop_core) begin
      read_cleared <= 1'b1;
    end
  end

  always @* begin
    assert (!core_clocked || (stop_age != 2'd0 && cut_age != 2'd0 && write_age != 2'd0));
    assert (stop_age < 2'd2 || stop_chain[1] == stop_chain[2]);
    assert (stop_age < 2'd3 || stop_chain[0] == stop_chain[2]);
    assert (cut_age < 2'd2 || cut_chain[1] == cut_chain[2]);
    assert (cut_age < 2'd3 || cut_chain[0] == cut_chain[2]);
    assert (write_age < 2'd2 || write_first == write_last);
    assert (write_age < 2'd3 || write_second == write_last);
  end

  always @* begin
    if (settled) begin
      // a core edge since the last clk_fe edge has sampled every clk_fe input
      if (core_edge_parity == fe_edge_parity) begin
        assert (stop_chain[2] == stop && cut_chain[2] == dut.fe_cut && write_last == dut.write_gray);
      end

      // front-end state machine
      assert (fe_state <= STATE_RELEASE_RESET);
      assert (stop == (fe_state == STATE_STOP || fe_state == STATE_CLEAR));
      assert (fe_state != STATE_CLEAR || (ack && chain_full(1'b1, ack_chain)));
      assert (fe_state != STATE_RUN || (!ack && chain_full(1'b0, ack_chain)));
      assert (fe_state != STATE_RUN || !dut.fe_cut);

      // stop and acknowledge handshake
      if (stop && !ack) begin
        assert (chain_toward(1'b1, stop_chain) && chain_full(1'b0, ack_chain));
      end
      if (stop && ack) begin
        assert (chain_full(1'b1, stop_chain) && chain_toward(1'b1, ack_chain));
      end
      if (!stop && ack) begin
        assert (chain_toward(1'b0, stop_chain) && chain_full(1'b1, ack_chain));
      end
      if (!stop && !ack) begin
        assert (chain_full(1'b0, stop_chain) && chain_toward(1'b0, ack_chain));
      end

      // core side
      assert (!dut.out_valid || (!ack && !request));
      assert (!dut.out_abort || !dut.out_valid);
      assert (!request || dut.core_cut);
      assert (ack || request || (!dut.core_cut && !dut.abort_owed));
      assert (!dut.fe_ready || fe_state == STATE_RUN);
      assert (!ack || !read_cleared || (dut.read_pointer == '0 && dut.read_gray == '0));
      assert (read_cleared || request_held);
      assert (!request_held || (request && chain_full(1'b1, request_chain) && fall_age == 2'd0));
      assert (!request_held || fe_state == STATE_STOP || fe_state == STATE_CLEAR || (fe_state == STATE_RELEASE_RESET && !wait_counted));
      assert (request_held || fall_age != 2'd0 || chain_full(1'b1, request_chain));
      assert (request_held || fall_age == 2'd3 || (stop && ack && (fall_age == 2'd0 || ack_chain[2])));
      assert (!released || read_cleared);

      // an echo never reaches the running front end
      assert (!echo || fe_state != STATE_RUN);
      assert (!(request_chain[2] && !request) || ack_chain[2] || (ack && stop_chain[0]));
      assert (!(request_chain[1] && !request) || ack || (|ack_chain));
      assert (!(request_chain[0] && !request) || ack || (|ack_chain) || fe_state != STATE_RELEASE || request_chain[2:1] == 2'b00);

      // a stop that the core neither asked for nor acknowledged comes from a
      // front-end reset or from an echo, and an echo stop finds the fifo clear
      assert (!(fe_state == STATE_STOP && !ack && !request) || dut.fe_cut || fifo_clear);

      // the clear reaches the core before the release
      if (fe_state == STATE_CLEAR || released) begin
        assert (dut.write_pointer == '0 && dut.write_gray == '0 && !dut.in_valid);
      end
      if (fe_state == STATE_CLEAR) begin
        assert (write_last == '0 || core_edge_parity != fe_edge_parity);
      end
      if (fe_state == STATE_CLEAR) begin
        assert (cut_chain[2] == dut.fe_cut);
        assert (core_edge_parity != fe_edge_parity || cut_age >= 2'd2);
      end
      if (released) begin
        assert (cut_chain[2] == dut.fe_cut && cut_age >= 2'd2);
        assert (stop_chain[2] || cut_age == 2'd3);
        assert (write_last == '0);
        assert (stop_chain[2] || write_age >= 2'd2);
        assert (stop_chain[2] || stop_age < 2'd2 || write_age == 2'd3);
        assert (stop_chain[0] || (stop_chain[2] == 1'b0 && stop_age >= 2'd2));
        assert (stop_chain[0] || fifo_clear);
      end

      // an echo stop clears the cut mark in the same edge, and the cleared
      // mark reaches the core before the stop does
      if (stop && !dut.fe_cut && !dut.core_cut) begin
        assert (chain_toward(1'b0, cut_chain));
        assert (!stop_chain[2] || !cut_chain[2]);
        assert (!stop_chain[0] || cut_chain[2:1] == 2'b00);
        assert (!ack || (cut_chain == 3'b000 && !dut.abort_owed));
      end

      // harness
      assert (fe_clocked && core_clocked && fe_started && core_started);
      assert (core_edges_in_fe_cycle <= EDGE_BITS'(CORE_EDGES_MAX));
      assert (!fe_reset_last || (fe_state == STATE_STOP && dut.fe_cut) || fe_state == STATE_RELEASE_RESET);
    end
  end
`endif

`ifdef LEMMA_CREDIT
  // every front-end reset adds one credit and every abort takes one. the
  // credit covers each abort that the core may still give and a reset that
  // waits in the front end. the power-up reset counts for neither.
  logic [2:0] reset_unseen;
  logic [4:0] credit_low;
  logic abort_due;
  logic reset_waiting;

  assign reset_unseen = fe_reset_starts - fe_reset_seen;
  assign credit_low = {2'd0, abort_credit} + {2'd0, reset_unseen} - {4'd0, dut.out_abort};
  assign abort_due = ack && !dut.core_cut && cut_seen;
  assign reset_waiting = (fe_state == STATE_RELEASE_RESET && wait_counted) || (fe_state == STATE_STOP && !ack && !request && dut.fe_cut);

  always @* begin
    if (settled) begin
      assert (reset_unseen == 3'd0 || (reset_unseen == 3'd1 && core_edge_parity != fe_edge_parity));
      assert (!credit_low[4] && credit_low >= {4'd0, abort_due} + {4'd0, reset_waiting});

      // only the power-up reset waits without a credit, and then the core
      // has not yet been released
      assert (fe_state != STATE_RELEASE_RESET || wait_counted || (request && chain_full(1'b0, stop_chain)));
    end
    if (started) begin
      assert (!held || (dut.out_valid && out_data[1:0] == held_tag) || abort_credit != 3'd0 || reset_unseen != 3'd0);
    end
  end
`endif

`ifdef LEMMA_POINTERS
  // pointer lemmas, on top of the bridge lemmas
  function automatic logic [ADDR_BITS:0] binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic write_cleared = 1'b0;

  always_ff @(posedge clk_fe) begin
    if (dut.fe_clear) begin
      write_cleared <= 1'b1;
    end
  end

  // the read pointer as sampled at the two clk_fe edges before the last
  logic [ADDR_BITS:0] read_prev;
  logic [ADDR_BITS:0] read_prev2;
  logic [1:0] read_age = 2'd0;

  always_ff @(posedge clk_fe) begin
    read_prev <= dut.u_read_gray_sync.last_d;
    read_prev2 <= read_prev;
    read_age <= age_step(dut.read_gray != dut.u_read_gray_sync.last_d, read_age);
  end

  logic core_run;
  logic [ADDR_BITS:0] fill;
  int room;
  int promised;
  logic [2:0][ADDR_BITS:0] read_stages;
  int lag_last;
  int step_last;
  int step_prev;
  logic [ADDR_BITS:0] seen_last;
  logic [ADDR_BITS:0] seen_first;
  logic [ADDR_BITS:0] seen_second;
  logic [ADDR_BITS:0] read_last;

  assign core_run = !ack && !request;
  assign fill = dut.write_pointer - dut.read_pointer;
  assign room = DEPTH - int'(fill) - int'(dut.in_valid) - int'(dut.fe_ready);
  assign promised = int'(fill) + int'(dut.in_valid) + int'(dut.fe_ready) + int'((ADDR_BITS + 1)'(dut.read_pointer - binary(read_prev2)));
  assign seen_last = binary(write_last) - dut.read_pointer;
  assign seen_first = binary(write_first) - dut.read_pointer;
  assign seen_second = binary(write_second) - dut.read_pointer;
  assign read_last = dut.read_pointer - binary(dut.u_read_gray_sync.last_d);
  assign read_stages = {dut.u_read_gray_sync.last_d, dut.u_read_gray_sync.sync_first, dut.u_read_gray_sync.sync_second};
  assign lag_last = int'(read_last);
  assign step_last = int'((ADDR_BITS + 1)'(binary(read_stages[2]) - binary(read_prev)));
  assign step_prev = int'((ADDR_BITS + 1)'(binary(read_prev) - binary(read_prev2)));

  always @* begin
    if (settled) begin
      assert (!write_cleared || dut.write_gray == (dut.write_pointer ^ (dut.write_pointer >> 1)));
      assert (!read_cleared || dut.read_gray == (dut.read_pointer ^ (dut.read_pointer >> 1)));
      assert (write_cleared || (fe_state == STATE_STOP && (request || ack)));
      assert (fe_state != STATE_RELEASE_RESET || (dut.write_pointer == '0 && dut.write_gray == '0 && !dut.in_valid));

      assert (!fe_clocked || read_age != 2'd0);
      assert (read_cleared || (read_age == 2'd3 && read_stages == {3{dut.read_gray}} && read_prev == dut.read_gray));
      assert (read_age < 2'd2 || (read_stages[1] == read_stages[2] && read_prev == read_stages[2]));
      assert (read_age < 2'd3 || (read_stages[0] == read_stages[2] && read_prev2 == read_stages[2]));

      // the read pointer is cleared where the acknowledge rises and reaches
      // every stage before the front end sees the acknowledge. only after
      // power-up can the front end wait in its clear state already, and the
      // core's request then holds it there until the stages are clear.
      if (fall_age != 2'd0 && ack_chain[2] && ack && stop) begin
        assert (read_stages[2] == '0);
      end
      if (fall_age == 2'd3 && ack_chain[0] && ack && stop) begin
        assert (read_age >= 2'd2);
      end
      if (stop && ack && !request_held && fall_age != 2'd3) begin
        assert (read_age >= fall_age);
      end
      if (fe_state == STATE_CLEAR && !request_held) begin
        assert (fall_age >= 2'd2 || request_chain[0]);
        assert (read_age >= fall_age);
        assert (fall_age == 2'd0 || read_stages[2] == '0);
      end
      if (released) begin
        assert (read_stages == '0 && read_prev == '0 && read_prev2 == '0);
      end
      // fill never above DEPTH, and the core sees only written words
      if (core_run) begin
        assert (fill <= (ADDR_BITS + 1)'(DEPTH) && room >= 0);
        assert (seen_second <= seen_first && seen_first <= seen_last && seen_last <= fill);
        assert (seen_last + 1'b1 >= fill && seen_first + 1'b1 >= seen_last && seen_second + 2'd2 >= seen_first);

        // the front end samples the read pointer at every clk_fe edge and
        // grants room from the sample of two edges before, whose late bits
        // can mix it with the sample after it. so what it has accepted, or
        // may accept at the next edge, never exceeds DEPTH words beyond the
        // read pointer of two samples ago. a core edge in the same step as
        // a clk_fe edge reads after the sample.
        assert (lag_last <= (core_edge_parity == fe_edge_parity ? int'(core_edges_in_fe_cycle) + 1 : 1));
        assert (step_last <= CORE_EDGES_MAX + 1 && step_prev <= CORE_EDGES_MAX + 1);
        assert (((read_stages[1] ^ read_stages[2]) & ~(read_stages[2] ^ read_prev)) == '0);
        assert (((read_stages[1] ^ read_stages[2]) & (read_stages[1] ^ read_stages[0])) == '0);
        assert (((read_stages[0] ^ read_prev) & ~(read_prev ^ read_prev2)) == '0);
        assert (promised <= DEPTH);
      end
    end
  end
`endif

`ifdef LEMMA_DATA
  // each tracked word has at most one live copy while the core runs, on top
  // of the bridge and pointer lemmas
  logic [DEPTH-1:0] live;
  logic [3:0] copies_a;
  logic [3:0] copies_b;

  always_comb begin
    copies_a = {3'd0, dut.in_valid && dut.in_data[0]} + {3'd0, dut.out_valid && out_data[0]};
    copies_b = {3'd0, dut.in_valid && dut.in_data[1]} + {3'd0, dut.out_valid && out_data[1]};
    for (int i = 0; i < DEPTH; i++) begin
      live[i] = ADDR_BITS'(i - int'(dut.read_pointer[ADDR_BITS-1:0])) < fill;
      copies_a = copies_a + {3'd0, live[i] && dut.memory[i][0]};
      copies_b = copies_b + {3'd0, live[i] && dut.memory[i][1]};
    end
  end

  always @* begin
    assert ((!a_left || a_sent) && (!b_sent || a_sent) && (!b_left || b_sent));
    if (settled) begin
      assert (!(dut.in_valid && dut.in_data[0]) || (a_sent && !a_left));
      assert (!(dut.in_valid && dut.in_data[1]) || (b_sent && !b_left));
      if (core_run) begin
        assert (copies_a <= 4'd1 && (copies_a == 4'd0 || (a_sent && !a_left)));
        assert (copies_b <= 4'd1 && (copies_b == 4'd0 || (b_sent && !b_left)));
      end
    end
  end
`endif

endmodule
