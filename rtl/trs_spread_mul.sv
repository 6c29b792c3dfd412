module trs_spread_mul (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [3:0] in_tag,
  input  logic [22:0] in_a,
  input  logic [19:0] in_b,
  output logic out_valid,
  output logic [3:0] out_tag,
  output logic [41:0] out_product
);

  logic [22:0] a;
  logic [19:0] b;
  logic [32:0] low;
  logic [31:0] high;
  logic [2:0] valid;
  logic [3:0] tag [3];

`ifdef TRS_C0
  // revision C0: each stage and its tag load only behind a valid operand pair
  always_ff @(posedge clk) begin
    if (in_valid) begin
      a <= in_a;
      b <= in_b;
      tag[0] <= in_tag;
    end
    if (valid[0]) begin
      low <= a * b[9:0];
      high <= 32'(a * b[19:10]);
      tag[1] <= tag[0];
    end
    if (valid[1]) begin
      out_product <= {9'd0, low} + {high, 10'd0};
      tag[2] <= tag[1];
    end
  end
`else
  // operands
  always_ff @(posedge clk) begin
    a <= in_a;
    b <= in_b;
  end

  // two half products
  always_ff @(posedge clk) begin
    low <= a * b[9:0];
    high <= 32'(a * b[19:10]);
  end

  // sum
  always_ff @(posedge clk) begin
    out_product <= {9'd0, low} + {high, 10'd0};
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

`ifndef TRS_C0
  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end
`endif

  assign out_valid = valid[2];
  assign out_tag = tag[2];

endmodule
