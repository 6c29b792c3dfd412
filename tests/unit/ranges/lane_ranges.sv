module lane_ranges (
  input logic       clk,
  input logic       rst_n,
  input logic       op_valid,
  input logic       op_time,
  input logic [1:0] op_stored
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // stored RB record of a time operand, taken at the operand stage
`ifdef CHECK_STORED
  always_comb begin
    if (started && op_valid && op_time) begin
      stored_index: assert (op_stored <= 2'd2);
    end
  end
`endif

`ifdef REACH_STORED
  always_comb begin
    stored_reached: cover (started && rst_n && op_valid && op_time && op_stored == 2'd2);
  end
`endif

endmodule

bind trs_corr_lane lane_ranges u_ranges (.*);
