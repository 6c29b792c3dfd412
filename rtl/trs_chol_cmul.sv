module trs_chol_cmul (
  input  logic               clk,
`ifdef TRS_C0
  input  logic               parts_enable,
  input  logic               product_enable,
`endif
  input  logic signed [22:0] a_re,
  input  logic signed [22:0] a_im,
  input  logic signed [22:0] b_re,
  input  logic signed [22:0] b_im,
  input  logic               conj_a,
  input  logic               conj_b,
  output logic signed [47:0] p_re,
  output logic signed [47:0] p_im
);

  logic signed [34:0] rr_high;
  logic signed [34:0] rr_low;
  logic signed [34:0] ii_high;
  logic signed [34:0] ii_low;
  logic signed [34:0] ri_high;
  logic signed [34:0] ri_low;
  logic signed [34:0] ir_high;
  logic signed [34:0] ir_low;
  logic               negate_ii;
  logic               negate_ri;
  logic               negate_ir;

  // partial products, b split into a signed upper 12 and an unsigned lower 11 bits
`ifdef TRS_C0
  // revision C0: both stages load only behind a valid operand pair, so they are clock gated
  always_ff @(posedge clk) begin
    if (parts_enable) begin
      rr_high <= a_re * $signed(b_re[22:11]);
      rr_low <= a_re * $signed({1'b0, b_re[10:0]});
      ii_high <= a_im * $signed(b_im[22:11]);
      ii_low <= a_im * $signed({1'b0, b_im[10:0]});
      ri_high <= a_re * $signed(b_im[22:11]);
      ri_low <= a_re * $signed({1'b0, b_im[10:0]});
      ir_high <= a_im * $signed(b_re[22:11]);
      ir_low <= a_im * $signed({1'b0, b_re[10:0]});
      negate_ii <= !(conj_a || conj_b);
      negate_ri <= conj_b;
      negate_ir <= conj_a;
    end
  end
`else
  always_ff @(posedge clk) begin
    rr_high <= a_re * $signed(b_re[22:11]);
    rr_low <= a_re * $signed({1'b0, b_re[10:0]});
    ii_high <= a_im * $signed(b_im[22:11]);
    ii_low <= a_im * $signed({1'b0, b_im[10:0]});
    ri_high <= a_re * $signed(b_im[22:11]);
    ri_low <= a_re * $signed({1'b0, b_im[10:0]});
    ir_high <= a_im * $signed(b_re[22:11]);
    ir_low <= a_im * $signed({1'b0, b_re[10:0]});
    negate_ii <= !(conj_a || conj_b);
    negate_ri <= conj_b;
    negate_ir <= conj_a;
  end
`endif

  // aligned terms
  logic [47:0] rr_high_term;
  logic [47:0] rr_low_term;
  logic [47:0] ii_high_term;
  logic [47:0] ii_low_term;
  logic [47:0] ri_high_term;
  logic [47:0] ri_low_term;
  logic [47:0] ir_high_term;
  logic [47:0] ir_low_term;

  assign rr_high_term = {{2{rr_high[34]}}, rr_high, 11'd0};
  assign rr_low_term = {{13{rr_low[34]}}, rr_low};
  assign ii_high_term = {48{negate_ii}} ^ {{2{ii_high[34]}}, ii_high, 11'd0};
  assign ii_low_term = {48{negate_ii}} ^ {{13{ii_low[34]}}, ii_low};
  assign ri_high_term = {48{negate_ri}} ^ {{2{ri_high[34]}}, ri_high, 11'd0};
  assign ri_low_term = {48{negate_ri}} ^ {{13{ri_low[34]}}, ri_low};
  assign ir_high_term = {48{negate_ir}} ^ {{2{ir_high[34]}}, ir_high, 11'd0};
  assign ir_low_term = {48{negate_ir}} ^ {{13{ir_low[34]}}, ir_low};

  // final add, each inverted term pair takes its two carry-ins here
`ifdef TRS_C0
  always_ff @(posedge clk) begin
    if (product_enable) begin
      p_re <= rr_high_term + rr_low_term + ii_high_term + ii_low_term + {46'd0, negate_ii, 1'b0};
      p_im <= ri_high_term + ri_low_term + ir_high_term + ir_low_term + {46'd0, negate_ri, 1'b0} + {46'd0, negate_ir, 1'b0};
    end
  end
`else
  always_ff @(posedge clk) begin
    p_re <= rr_high_term + rr_low_term + ii_high_term + ii_low_term + {46'd0, negate_ii, 1'b0};
    p_im <= ri_high_term + ri_low_term + ir_high_term + ir_low_term + {46'd0, negate_ri, 1'b0} + {46'd0, negate_ir, 1'b0};
  end
`endif

endmodule
