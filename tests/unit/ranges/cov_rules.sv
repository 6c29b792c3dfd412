module cov_rules (
  input logic clk,
  input logic rst_n,
  input logic mat_go,
  input logic mat_size,
  input logic rhs_go,
  input logic chol_idle
);

  logic started = 1'b0;
  logic idle_before = 1'b0;
  logic go_before = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    idle_before <= chol_idle;
    go_before <= mat_go || rhs_go;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // an idle solver stays idle until a launch
`ifdef SOLVER_HOLD
  always_comb begin
    if (started && idle_before && !go_before) begin
      assume (chol_idle);
    end
  end
`endif

`ifdef CHECK_RULE
  always_comb begin
    if (started && mat_go) begin
      builder_rule: assert (chol_idle);
    end
  end
`endif

  // launch of the frequency matrix
`ifdef REACH_RULE
  always_comb begin
    rule_reached: cover (started && rst_n && mat_go && !mat_size);
  end
`endif

endmodule

bind trs_cov cov_rules u_rules (.*);
