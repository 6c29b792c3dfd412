module trs_fe_cdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks at their specified frequencies, started at random phases. the
  // clk_core period is 1,111 ps, or that of +core_period_ps for a speed grade.
  localparam real FE_HALF = 1.01725;
  localparam real RESET_MIN = 8.2;

  int core_period_ps = 1111;

  logic clk_fe = 1'b0;
  logic clk_core = 1'b0;
  logic rst_fe_in_n = 1'b1;
  logic rst_core_in_n = 1'b1;
  logic rst_fe_n;
  logic rst_core_n;

  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [95:0] fe_data = '0;
  logic        fe_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [95:0] out_data;
  logic        out_last;
  logic        out_first;
  logic        out_abort;

  int unsigned seed = 1;
  int errors = 0;

  trs_reset_sync u_fe_reset (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fe_n)
  );

  trs_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  trs_fe_cdc dut (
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

  task automatic fail(input string message);
    $display("CHECK FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    real phase;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase = ($urandom % 2034) / 1000.0;
    #(phase);
    forever #(FE_HALF) clk_fe = ~clk_fe;
  end

  initial begin
    real phase;
    real core_half;
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    $display("clk_core period %0d ps", core_period_ps);
    core_half = core_period_ps / 2000.0;
    #0.001;
    phase = ($urandom % core_period_ps) / 1000.0;
    #(phase);
    forever #(core_half) clk_core = ~clk_core;
  end

  // front end: words carry their sequence number in the low 32 bits
  int valid_percent = 100;
  int ready_percent = 100;
  int last_percent = 15;
  int unsigned next_seq = 1;
  int send_budget = -1;

  always @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      fe_valid <= 1'b0;
    end else if (!fe_valid || fe_ready) begin
      if (send_budget != 0 && ($urandom % 100) < valid_percent) begin
        if (send_budget > 0) begin
          send_budget = send_budget - 1;
        end
        fe_valid <= 1'b1;
        fe_data <= {$urandom, $urandom, next_seq};
        fe_last <= ($urandom % 100) < last_percent;
        next_seq <= next_seq + 1;
      end else begin
        fe_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    out_ready <= ($urandom % 100) < ready_percent;
  end

  // scoreboard
  typedef struct {
    logic [95:0] data;
    logic        last;
    logic        first;
  } word_t;

  word_t accepted [int unsigned];
  int unsigned accepted_order [$];
  int unsigned last_accepted = 0;
  int unsigned out_index = 0;
  int unsigned last_out = 0;
  int unsigned words_out = 0;
  int unsigned words_in = 0;
  logic expect_first = 1'b1;

  // words up to discard_limit may be missing at the output, because a reset
  // came before they left. words up to stale_limit must never appear again.
  int unsigned discard_limit = 0;
  int unsigned stale_limit = 0;
  int unsigned fe_cut_seq = 0;

  // reset tracking
  logic reset_window = 1'b1;
  logic window_saw_low = 1'b0;
  logic core_stale_pending = 1'b0;
  logic fe_reset_seen = 1'b1;
  int abort_credit = 0;
  logic word_left = 1'b0;
  logic abort_required = 1'b0;
  int unsigned required_after = 0;
  int fe_resets = 0;
  int aborts = 0;
  int core_reset_fe_edges = 0;
  int release_fe_edges = 0;
  int longest_release = 0;
  logic last_rst_fe_n = 1'b0;

  // clk_fe checks
  always @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      reset_window = 1'b1;
      window_saw_low = 1'b0;
      expect_first = 1'b1;
      if (last_rst_fe_n) begin
        fe_resets = fe_resets + 1;
        abort_credit = abort_credit + 1;
        fe_cut_seq = last_accepted;
        if (word_left) begin
          abort_required = 1'b1;
          required_after = last_accepted;
        end
      end
    end

    // fe_ready falls at the first edge of a front-end reset
    if (!last_rst_fe_n && fe_ready) begin
      fail("fe_ready high during a front-end reset");
    end
    last_rst_fe_n = rst_fe_n;

    // and at the second clk_fe edge of a core reset
    if (!rst_core_n) begin
      core_reset_fe_edges = core_reset_fe_edges + 1;
      if (core_reset_fe_edges >= 2 && fe_ready) begin
        fail("fe_ready high during a core reset");
      end
    end else begin
      core_reset_fe_edges = 0;
    end

    if (reset_window && !fe_ready) begin
      window_saw_low = 1'b1;
      discard_limit = last_accepted;
      if (core_stale_pending) begin
        stale_limit = last_accepted;
        core_stale_pending = 1'b0;
      end
    end
    if (reset_window && fe_ready && window_saw_low && rst_fe_n && rst_core_n) begin
      reset_window = 1'b0;
    end

    // the bridge must finish its sequence once both resets are released
    if (rst_fe_n && rst_core_n && reset_window) begin
      release_fe_edges = release_fe_edges + 1;
      if (release_fe_edges > longest_release) begin
        longest_release = release_fe_edges;
      end
      if (release_fe_edges == 200) begin
        fail("fe_ready did not rise after the resets ended");
      end
    end else begin
      release_fe_edges = 0;
    end

    if (rst_fe_n && fe_valid && fe_ready) begin
      int unsigned seq;
      seq = fe_data[31:0];
      accepted[seq] = '{data: fe_data, last: fe_last, first: expect_first};
      accepted_order.push_back(seq);
      last_accepted = seq;
      words_in++;
      expect_first = fe_last;
    end
  end

  // no unknown control output once the resets have acted (four-state runs)
  logic fe_reset_acted = 1'b0;
  logic core_reset_acted = 1'b0;

  always @(posedge clk_fe) begin
    if (fe_reset_acted && core_reset_acted && $isunknown(fe_ready)) begin
      fail("fe_ready unknown");
    end
    if (!rst_fe_n) begin
      fe_reset_acted <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset_acted && fe_reset_acted) begin
      if ($isunknown({out_valid, out_abort})) begin
        fail("out_valid or out_abort unknown");
      end else if (out_valid && $isunknown({out_first, out_last, out_data})) begin
        fail("output word unknown while valid");
      end
    end
    if (!rst_core_n) begin
      core_reset_acted <= 1'b1;
    end
  end

  // clk_core checks
  logic        held = 1'b0;
  logic [97:0] held_word;

  // the only look inside the unit: the synchronized stop request
  logic core_saw_stop = 1'b0;

  always @(posedge clk_core) begin
    core_saw_stop <= dut.fe_stop_core;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_window = 1'b1;
      window_saw_low = 1'b0;
      stale_limit = last_accepted;
      core_stale_pending = 1'b1;
      abort_credit = 0;
      abort_required = 1'b0;
      word_left = 1'b0;
      held = 1'b0;
    end else begin
      if (out_abort) begin
        aborts++;
        if (abort_credit == 0) begin
          fail("out_abort without a front-end reset to answer");
        end else begin
          abort_credit--;
        end
        abort_required = 1'b0;
        word_left = 1'b0;
        if (fe_cut_seq > stale_limit) begin
          stale_limit = fe_cut_seq;
        end
      end

      if (core_saw_stop && out_valid) begin
        fail("out_valid high after the core saw the stop request");
      end

      if (held && !reset_window && !(out_valid && {out_first, out_last, out_data} == held_word)) begin
        fail("out word changed or withdrawn before it moved");
      end
      held = out_valid && !out_ready;
      held_word = {out_first, out_last, out_data};

      if (out_valid && out_ready) begin
        int unsigned seq;
        seq = out_data[31:0];
        words_out++;
        if (seq <= last_out) begin
          fail($sformatf("word %0d repeated or out of order after %0d", seq, last_out));
        end else if (seq <= stale_limit) begin
          fail($sformatf("stale word %0d after a reset (limit %0d)", seq, stale_limit));
        end else if (!accepted.exists(seq)) begin
          fail($sformatf("word %0d was never accepted", seq));
        end else begin
          while (out_index < accepted_order.size() && accepted_order[out_index] < seq) begin
            if (accepted_order[out_index] > discard_limit) begin
              fail($sformatf("word %0d lost without a reset", accepted_order[out_index]));
            end
            out_index++;
          end
          out_index++;
          if (accepted[seq].data != out_data) begin
            fail($sformatf("word %0d data corrupted", seq));
          end
          if (accepted[seq].last != out_last) begin
            fail($sformatf("word %0d last flag wrong", seq));
          end
          if (accepted[seq].first != out_first) begin
            fail($sformatf("word %0d first mark wrong", seq));
          end
          if (abort_required && seq > required_after) begin
            fail($sformatf("word %0d from after a front-end reset left before out_abort", seq));
          end
        end
        last_out = seq;
        word_left = 1'b1;
      end
    end
  end

  // stimulus
  int fe_holds = 0;
  int core_holds = 0;

  task automatic hold_fe_reset(input real length);
    fe_holds++;
    rst_fe_in_n = 1'b0;
    #(length);
    fe_holds--;
    if (fe_holds == 0) begin
      rst_fe_in_n = 1'b1;
    end
  endtask

  task automatic hold_core_reset(input real length);
    core_holds++;
    rst_core_in_n = 1'b0;
    #(length);
    core_holds--;
    if (core_holds == 0) begin
      rst_core_in_n = 1'b1;
    end
  endtask

  function automatic real reset_length();
    if ($urandom % 3 == 0) begin
      return RESET_MIN;
    end
    return RESET_MIN + ($urandom % 30000) / 1000.0;
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    while ((reset_window || !rst_fe_n || !rst_core_n) && waited < 2000) begin
      @(posedge clk_fe);
      waited++;
    end
    repeat (20) @(posedge clk_fe);
  endtask

  task automatic random_reset(input int kind, input real length);
    case (kind)
      0: hold_fe_reset(length);
      1: hold_core_reset(length);
      default: begin
        real offset;
        offset = ($urandom % 6000) / 1000.0;
        if ($urandom % 2 == 0) begin
          fork
            hold_fe_reset(length);
            begin
              #(offset);
              hold_core_reset(length);
            end
          join
        end else begin
          fork
            hold_core_reset(length);
            begin
              #(offset);
              hold_fe_reset(length);
            end
          join
        end
      end
    endcase
  endtask

  task automatic wait_accept();
    int waited;
    waited = 0;
    do begin
      @(posedge clk_fe);
      waited++;
    end while (!(rst_fe_n && fe_valid && fe_ready) && waited < 500);
  endtask

  initial begin
    // power-up with both resets, asserted by an edge so that the reset
    // synchronizers take them in a four-state run as well
    rst_fe_in_n = 1'b0;
    rst_core_in_n = 1'b0;
    #(RESET_MIN + 3.0);
    rst_fe_in_n = 1'b1;
    #(($urandom % 3000) / 1000.0);
    rst_core_in_n = 1'b1;
    settle();

    // random traffic and back-pressure
    for (int round = 0; round < 6; round++) begin
      valid_percent = 30 + $urandom % 71;
      ready_percent = 20 + $urandom % 81;
      repeat (300) @(posedge clk_core);
    end

    // full rate: with the core always ready the FIFO never throttles
    begin
      int low_cycles;
      valid_percent = 100;
      ready_percent = 100;
      repeat (100) @(posedge clk_fe);
      low_cycles = 0;
      repeat (2000) begin
        @(posedge clk_fe);
        if (!fe_ready) begin
          low_cycles++;
        end
      end
      $display("full rate: fe_ready low in %0d of 2000 clk_fe cycles", low_cycles);
      // the wire-delay model stretches the pointer round trip past what eight
      // entries cover, so the figure is only printed there.
      if (low_cycles != 0 && !$test$plusargs("wire_delay")) begin
        fail("the FIFO throttled a full-rate stream");
      end
    end

    // the case of a drained FIFO with both pointers at 5
    valid_percent = 0;
    settle();
    repeat (40) @(posedge clk_core);
    begin
      int count;
      count = (5 - int'(dut.write_pointer[2:0]) + 8) % 8;
      if (count == 0) begin
        count = 8;
      end
      ready_percent = 100;
      valid_percent = 100;
      send_budget = count;
      repeat (80) @(posedge clk_core);
      if (dut.write_pointer[2:0] != 3'd5 || dut.read_pointer[2:0] != 3'd5) begin
        fail("could not set up the drained FIFO at entry 5");
      end
      send_budget = -1;
      valid_percent = 0;
      hold_fe_reset(RESET_MIN);
      settle();
      valid_percent = 100;
      repeat (100) @(posedge clk_core);
    end

    // each reset in every cycle of a transfer across the clocks
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 40; step++) begin
        valid_percent = 100;
        ready_percent = 50 + $urandom % 51;
        wait_accept();
        #(step * 0.4);
        random_reset(kind, RESET_MIN);
        settle();
        repeat (30) @(posedge clk_core);
      end
    end

    // a second reset in each step of the bridge sequence that the first began
    for (int first = 0; first < 3; first++) begin
      for (int state = 1; state <= 4; state++) begin
        for (int second = 0; second < 3; second++) begin
          for (int delay = 0; delay < 3; delay++) begin
            int waited;
            valid_percent = 100;
            ready_percent = 50 + $urandom % 51;
            repeat (10 + $urandom % 20) @(posedge clk_core);
            fork
              random_reset(first, RESET_MIN);
            join_none
            waited = 0;
            while (int'(dut.fe_state) != state && waited < 100) begin
              @(posedge clk_fe);
              waited++;
            end
            repeat (delay) @(posedge clk_core);
            random_reset(second, reset_length());
            wait fork;
            settle();
          end
        end
      end
    end

    // isolated front-end resets give one abort each
    begin
      int resets_before;
      int aborts_before;
      resets_before = fe_resets;
      aborts_before = aborts;
      for (int count = 0; count < 20; count++) begin
        valid_percent = 50 + $urandom % 51;
        ready_percent = 30 + $urandom % 71;
        repeat (20 + $urandom % 80) @(posedge clk_core);
        hold_fe_reset(reset_length());
        settle();
      end
      repeat (20) @(posedge clk_core);
      if (aborts - aborts_before != fe_resets - resets_before) begin
        fail($sformatf("%0d isolated front-end resets gave %0d aborts", fe_resets - resets_before, aborts - aborts_before));
      end
    end

    // random resets of either domain or both, also in close succession
    for (int count = 0; count < 60; count++) begin
      valid_percent = 40 + $urandom % 61;
      ready_percent = 20 + $urandom % 81;
      repeat ($urandom % 60) @(posedge clk_core);
      random_reset($urandom % 3, reset_length());
      if ($urandom % 2 == 0) begin
        settle();
      end
    end
    settle();

    // drain, then every word accepted since the last reset must have left
    ready_percent = 100;
    repeat (200) @(posedge clk_core);
    valid_percent = 0;
    repeat (100) @(posedge clk_core);
    while (out_index < accepted_order.size()) begin
      if (accepted_order[out_index] > discard_limit) begin
        fail($sformatf("word %0d never left", accepted_order[out_index]));
      end
      out_index++;
    end
    if (abort_required) begin
      fail("a front-end reset got no out_abort");
    end

    $display("words in %0d, out %0d, front-end resets %0d, aborts %0d, longest release %0d clk_fe cycles",
             words_in, words_out, fe_resets, aborts, longest_release);
    if (words_out < 1000) begin
      fail("too few words moved");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
