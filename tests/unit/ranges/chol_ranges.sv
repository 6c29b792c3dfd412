module chol_ranges (
  input logic       clk,
  input logic       rst_n,
  input logic       mat_go,
  input logic       rhs_go,
  input logic       chol_idle,
  input logic       fetch_valid,
  input logic [1:0] fetch_b_src,
  input logic [3:0] fetch_b_index,
  input logic       send_valid,
  input logic [3:0] even_index,
  input logic [3:0] odd_index
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // core reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // a matrix starts only while the solver is idle
`ifdef BUILDER_RULE
  always_comb begin
    if (started) begin
      assume (!mat_go || chol_idle);
    end
  end
`endif

  // row register read at the operand stage
`ifdef CHECK_ROW
  always_comb begin
    if (started && fetch_valid && fetch_b_src == 2'd1) begin
      row_index: assert (fetch_b_index <= 4'd8);
    end
  end
`endif

  // vector reads for the tap word
`ifdef CHECK_TAP
  always_comb begin
    if (started && send_valid) begin
      tap_index: assert (even_index <= 4'd9 && odd_index <= 4'd9);
    end
  end
`endif

  // an idle solver stays idle until a launch
`ifdef CHECK_IDLE
  logic idle_before = 1'b0;
  logic go_before = 1'b0;

  always_ff @(posedge clk) begin
    idle_before <= chol_idle;
    go_before <= mat_go || rhs_go;
  end

  always_comb begin
    if (started && idle_before && !go_before) begin
      idle_hold: assert (chol_idle);
    end
  end
`endif

  // the reads happen, up to the highest index
`ifdef REACH_ROW
  always_comb begin
    row_reached: cover (started && rst_n && fetch_valid && fetch_b_src == 2'd1 && fetch_b_index == 4'd1);
  end
`endif

`ifdef REACH_TAP
  always_comb begin
    tap_reached: cover (started && rst_n && send_valid && odd_index == 4'd9);
  end
`endif

endmodule

bind trs_chol chol_ranges u_ranges (.*);
