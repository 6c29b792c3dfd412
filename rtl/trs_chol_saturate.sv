module trs_chol_saturate #(
  parameter int IN_BITS = 28,
  parameter int OUT_BITS = 23
) (
  input  logic [IN_BITS-1:0]  value,
  output logic [OUT_BITS-1:0] saturated
);

  logic fits;

  assign fits = value[IN_BITS-1:OUT_BITS-1] == '0 || value[IN_BITS-1:OUT_BITS-1] == '1;

  always_comb begin
    if (fits) begin
      saturated = value[OUT_BITS-1:0];
    end else if (value[IN_BITS-1]) begin
      saturated = {1'b1, {(OUT_BITS-1){1'b0}}};
    end else begin
      saturated = {1'b0, {(OUT_BITS-1){1'b1}}};
    end
  end

endmodule
