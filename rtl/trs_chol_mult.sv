module trs_chol_mult #(
  parameter int A_BITS = 23,
  parameter int B_BITS = 25
) (
  input  logic                             clk,
`ifdef TRS_C0
  input  logic                             parts_enable,
  input  logic                             product_enable,
`endif
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  output logic signed [A_BITS+B_BITS-1:0]  product
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic signed [A_BITS+HIGH_BITS-1:0] high_part;
  logic signed [A_BITS+LOW_BITS:0]    low_part;
  logic signed [A_BITS+B_BITS-1:0]    high_wide;
  logic signed [A_BITS+B_BITS-1:0]    low_wide;

  // partial products
`ifdef TRS_C0
  // revision C0: a stage loads only when its operands are valid, so it is clock gated
  always_ff @(posedge clk) begin
    if (parts_enable) begin
      high_part <= a * $signed(b[B_BITS-1:LOW_BITS]);
      low_part <= a * $signed({1'b0, b[LOW_BITS-1:0]});
    end
  end
`else
  always_ff @(posedge clk) begin
    high_part <= a * $signed(b[B_BITS-1:LOW_BITS]);
    low_part <= a * $signed({1'b0, b[LOW_BITS-1:0]});
  end
`endif

  // final add
  assign high_wide = high_part;
  assign low_wide = low_part;

`ifdef TRS_C0
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product <= (high_wide <<< LOW_BITS) + low_wide;
    end
  end
`else
  always_ff @(posedge clk) begin
    product <= (high_wide <<< LOW_BITS) + low_wide;
  end
`endif

endmodule
