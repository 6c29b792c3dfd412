module trs_chol_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [22:0] push_re,
  input  logic [22:0] push_im,
  input  logic [1:0]  push_kind,
  input  logic        push_vec,
  input  logic [3:0]  push_row,
  input  logic [3:0]  push_col,
  input  logic [23:0] push_mantissa,
  input  logic [2:0]  push_exponent,
  input  logic        recip_valid,
  input  logic [23:0] recip_mantissa,
  input  logic [2:0]  recip_exponent,
  input  logic [3:0]  recip_column,
  output logic        pop_factor,
  output logic        pop_vector,
  output logic        pop_vec,
  output logic        out_valid,
  output logic [22:0] out_re,
  output logic [22:0] out_im,
  output logic [1:0]  out_kind,
  output logic        out_vec,
  output logic [3:0]  out_row,
  output logic [3:0]  out_col
);

  localparam int DEPTH = 4;
  localparam logic [1:0] KIND_FACTOR = 2'd1;

  typedef struct packed {
    logic [22:0] re;
    logic [22:0] im;
    logic [1:0]  kind;
    logic        vec;
    logic [3:0]  row;
    logic [3:0]  col;
    logic [23:0] mantissa;
    logic [2:0]  exponent;
  } entry_t;

  entry_t     queue [DEPTH];
  entry_t     incoming;
  logic [2:0] count;
  logic       pop;
  logic [2:0] push_slot;

  // numerator queue, head in entry 0
  assign incoming = '{re: push_re, im: push_im, kind: push_kind, vec: push_vec, row: push_row,
                      col: push_col, mantissa: push_mantissa, exponent: push_exponent};

  assign pop = count != 3'd0 && (queue[0].kind != KIND_FACTOR || (recip_valid && recip_column == queue[0].col));
  assign push_slot = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && push_slot == 3'(k)) begin
        queue[k] <= incoming;
      end else if (pop && k < DEPTH - 1) begin
        queue[k] <= queue[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign pop_factor = pop && queue[0].kind == KIND_FACTOR;
  assign pop_vector = pop && queue[0].kind != KIND_FACTOR;
  assign pop_vec = queue[0].vec;

  // scaling multiply
`ifdef TRS_C0
  logic               parts_valid;
`endif
  logic [23:0]        mantissa;
  logic signed [47:0] product_re;
  logic signed [47:0] product_im;

  assign mantissa = queue[0].kind == KIND_FACTOR ? recip_mantissa : queue[0].mantissa;

  trs_chol_mult #(.A_BITS(23), .B_BITS(25)) u_scale_re (
    .clk     (clk),
`ifdef TRS_C0
    .parts_enable   (pop),
    .product_enable (parts_valid),
`endif
    .a       (queue[0].re),
    .b       ({1'b0, mantissa}),
    .product (product_re)
  );

  trs_chol_mult #(.A_BITS(23), .B_BITS(25)) u_scale_im (
    .clk     (clk),
`ifdef TRS_C0
    .parts_enable   (pop),
    .product_enable (parts_valid),
`endif
    .a       (queue[0].im),
    .b       ({1'b0, mantissa}),
    .product (product_im)
  );

  // tag alongside the multiply
  logic [1:0] valid;
  logic [2:0] exponent [2];
  logic [1:0] kind [2];
  logic       vec [2];
  logic [3:0] row [2];
  logic [3:0] col [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], pop};
    end
  end

`ifdef TRS_C0
  assign parts_valid = valid[0];

  always_ff @(posedge clk) begin
    if (pop) begin
      exponent[0] <= queue[0].kind == KIND_FACTOR ? recip_exponent : queue[0].exponent;
      kind[0] <= queue[0].kind;
      vec[0] <= queue[0].vec;
      row[0] <= queue[0].row;
      col[0] <= queue[0].col;
    end
    if (valid[0]) begin
      exponent[1] <= exponent[0];
      kind[1] <= kind[0];
      vec[1] <= vec[0];
      row[1] <= row[0];
      col[1] <= col[0];
    end
  end
`else
  always_ff @(posedge clk) begin
    exponent[0] <= queue[0].kind == KIND_FACTOR ? recip_exponent : queue[0].exponent;
    kind[0] <= queue[0].kind;
    vec[0] <= queue[0].vec;
    row[0] <= queue[0].row;
    col[0] <= queue[0].col;
    exponent[1] <= exponent[0];
    kind[1] <= kind[0];
    vec[1] <= vec[0];
    row[1] <= row[0];
    col[1] <= col[0];
  end
`endif

  // shift by the exponent, round and saturate
  logic signed [52:0] shifted_re;
  logic signed [52:0] shifted_im;
  logic signed [29:0] rounded_re;
  logic signed [29:0] rounded_im;

  assign shifted_re = (53'(product_re) <<< exponent[1]) + 53'sd4194304;
  assign shifted_im = (53'(product_im) <<< exponent[1]) + 53'sd4194304;
  assign rounded_re = shifted_re[52:23];
  assign rounded_im = shifted_im[52:23];

  trs_chol_saturate #(.IN_BITS(30)) u_saturate_re (
    .value     (rounded_re),
    .saturated (out_re)
  );

  trs_chol_saturate #(.IN_BITS(30)) u_saturate_im (
    .value     (rounded_im),
    .saturated (out_im)
  );

  assign out_valid = valid[1];
  assign out_kind = kind[1];
  assign out_vec = vec[1];
  assign out_row = row[1];
  assign out_col = col[1];

endmodule
