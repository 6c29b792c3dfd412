module cdc_formal #(
  parameter int DEPTH = 8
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

  logic fe_accept;
  logic core_reset_toggle = 1'b0;
  logic core_reset_toggle_fe = 1'b0;
  logic core_in_reset = 1'b0;
  logic [2:0] fe_edges_since_core_reset = 3'd7;
  logic core_reset_recent;
  logic a_doomed = 1'b0;

  assign fe_accept = fe_valid & fe_ready & rst_fe_n;

  // a word accepted in the four clk_fe edges after a core reset began may
  // still be discarded, since the clear sequence follows the reset
  assign core_reset_recent = core_in_reset || (core_reset_toggle != core_reset_toggle_fe) || (fe_edges_since_core_reset < 3'd4);

  always_ff @(posedge clk_fe) begin
    core_reset_toggle_fe <= core_reset_toggle;
    if (core_in_reset || core_reset_toggle != core_reset_toggle_fe) begin
      fe_edges_since_core_reset <= 3'd1;
    end else if (fe_edges_since_core_reset != 3'd7) begin
      fe_edges_since_core_reset <= fe_edges_since_core_reset + 3'd1;
    end
    if (fe_accept & fe_data[0]) begin
      a_doomed <= core_reset_recent;
    end
    // a core reset in the same step as the acceptance shows up one edge later
    if (a_sent & (core_in_reset | (core_reset_toggle != core_reset_toggle_fe))) begin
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
      core_reset_toggle <= ~core_reset_toggle;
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

  // at 900 and 491.52 MHz one or two clk_core edges fall between two clk_fe
  // edges.
  logic [1:0] core_edges_in_fe_cycle = 2'd0;
  logic fe_edge_parity = 1'b0;
  logic core_edge_parity = 1'b0;

  always_ff @(posedge clk_fe) begin
    fe_edge_parity <= ~fe_edge_parity;
  end

  always_ff @(posedge clk_core) begin
    core_edge_parity <= fe_edge_parity;
    if (core_edge_parity != fe_edge_parity) begin
      core_edges_in_fe_cycle <= 2'd1;
    end else if (core_edges_in_fe_cycle != 2'd3) begin
      core_edges_in_fe_cycle <= core_edges_in_fe_cycle + 2'd1;
    end
  end

  always @(posedge clk_fe) begin
    if (fe_clocked) begin
      assume (core_edge_parity == fe_edge_parity);
    end
  end

  always @(posedge clk_core) begin
    if (core_clocked) begin
      assume (core_edge_parity != fe_edge_parity || core_edges_in_fe_cycle < 2'd2);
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

endmodule
