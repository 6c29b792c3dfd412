module trs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // a bit that changed since the last edge may resolve to its old value once
  (* anyseq *) logic [WIDTH-1:0] resolve_late;

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;
  logic [WIDTH-1:0] last_d;

  always_ff @(posedge clk) begin
    last_d <= d;
    sync_first <= ((d ^ last_d) & resolve_late & sync_first) | (~((d ^ last_d) & resolve_late) & d);
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
