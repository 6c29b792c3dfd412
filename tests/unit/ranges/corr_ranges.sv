module corr_ranges (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [1:0] position,
  input int         pair_1,
  input int         pair_2,
  input int         pair_3,
  input logic [5:0] pair_valid,
  input logic [2:0] written,
  input logic [1:0] write_slot,
  input logic       write_go,
  input logic       write_phase
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef FIRST_RESET
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end
`endif

`ifdef CHECK_PAIR
  // class field of each time pair, read at a symbol's start
  always_comb begin
    if (start && position >= 2'd1) begin
      class_index_1: assert (2 * pair_1 >= 0 && 2 * pair_1 + 1 <= 11);
    end
    if (start && position >= 2'd2) begin
      class_index_2: assert (2 * pair_2 >= 0 && 2 * pair_2 + 1 <= 11);
    end
    if (start && position >= 2'd3) begin
      class_index_3: assert (2 * pair_3 >= 0 && 2 * pair_3 + 1 <= 11);
    end
  end
`endif

`ifdef CHECK_VALID
  // valid bit of each time pair, read at a symbol's start
  always_comb begin
    if (start && position >= 2'd1) begin
      valid_index_1: assert (pair_1 >= 0 && pair_1 <= 5);
    end
    if (start && position >= 2'd2) begin
      valid_index_2: assert (pair_2 >= 0 && pair_2 <= 5);
    end
    if (start && position >= 2'd3) begin
      valid_index_3: assert (pair_3 >= 0 && pair_3 <= 5);
    end
  end
`endif

  // the loop's own guard and index, repeated here because the index is no signal
`ifdef CHECK_WRITTEN
  always_comb begin
    if (start && 1 <= int'(position)) begin
      written_index_1: assert (int'(position) - 1 >= 0 && int'(position) - 1 <= 2);
    end
    if (start && 2 <= int'(position)) begin
      written_index_2: assert (int'(position) - 2 >= 0 && int'(position) - 2 <= 2);
    end
    if (start && 3 <= int'(position)) begin
      written_index_3: assert (int'(position) - 3 >= 0 && int'(position) - 3 <= 2);
    end
  end
`endif

  // slot of the pending write, read in every cycle
`ifdef CHECK_NEEDED
  always_comb begin
    needed_index: assert (write_slot <= 2'd2);
  end
`endif

  // every read is made after a reset, the highest at position 3
`ifdef REACH_PAIR
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    pair_reached: cover (started && start && position == 2'd3);
  end
`endif

`ifdef REACH_VALID
  always_comb begin
    valid_reached: cover (started && rst_n && start && position == 2'd3 && pair_valid[5]);
  end
`endif

`ifdef REACH_WRITTEN
  always_comb begin
    written_reached: cover (started && rst_n && start && position == 2'd3 && written[2]);
  end
`endif

`ifdef REACH_NEEDED
  always_comb begin
    needed_reached: cover (started && rst_n && write_go && !write_phase && write_slot == 2'd2);
  end
`endif

endmodule

bind trs_corr corr_ranges u_ranges (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .position    (position),
  .pair_1      (pair_index(position, 1)),
  .pair_2      (pair_index(position, 2)),
  .pair_3      (pair_index(position, 3)),
  .pair_valid  (pair_valid),
  .written     (written),
  .write_slot  (write_slot),
  .write_go    (write_go),
  .write_phase (write_phase)
);
