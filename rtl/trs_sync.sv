module trs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // the first stage may go metastable, so it feeds nothing but the second
  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    sync_first <= d;
  end

  always_ff @(posedge clk) begin
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
