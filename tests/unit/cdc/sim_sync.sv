module trs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  // each change reaches the first stage after a random wire delay of up to
  // one clk_fe period, the bound that the crossing constraints set, and
  // changes of one bit arrive in order.
  localparam real MAX_DELAY = 2.0;

  logic [WIDTH-1:0] arrived;

  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    realtime last_arrival = 0.0;

    initial begin
      arrived[i] = 1'b0;
    end

    always @(d[i]) begin
      realtime delay;
      // the extremes are where two crossings can overtake each other
      case ($urandom % 5)
        0, 1: delay = 0.0;
        2, 3: delay = MAX_DELAY;
        default: delay = MAX_DELAY * ($urandom % 1001) / 1000.0;
      endcase
      if ($realtime + delay < last_arrival) begin
        delay = last_arrival - $realtime;
      end
      last_arrival = $realtime + delay;
      arrived[i] <= #(delay) d[i];
    end
  end

  // a bit that changed since the last edge resolves to its old value at
  // random, as a metastable first stage can
  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;
  logic [WIDTH-1:0] last_arrived;
  logic [WIDTH-1:0] resolve_late;

  always_ff @(posedge clk) begin
    resolve_late = WIDTH'($urandom) & (arrived ^ last_arrived);
    last_arrived <= arrived;
    sync_first <= (resolve_late & sync_first) | (~resolve_late & arrived);
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
