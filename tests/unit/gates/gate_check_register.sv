// the register clock gate (trs_clock_gate) as revision C0 uses it for the correlation
// accumulators and the solver's registers: closed while its enable is low, one edge a cycle
// while high or in shift, every edge with clk's rising edge, and a register behind it that
// holds while the gate is closed
module gate_check_register #(
  parameter int CYCLES = 400
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic [7:0] data = '0;
  logic [7:0] held;

  trs_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held <= data;
  end

  int edges = 0;

  always @(posedge gated_clk) begin
    edges++;
    if (clk !== 1'b1) begin
      $display("ERROR edge: register gate rose while clk was low at %0t", $time);
      errors++;
    end
  end

  int closed_cycles = 0;
  int open_cycles = 0;
  int shift_cycles = 0;

  // one clk cycle, inputs applied on the falling edge
  task automatic cycle(input logic shift, input logic open_gate);
    int edges_before;
    int opened;
    logic [7:0] previous;
    test_enable = shift;
    enable = open_gate;
    previous = held;
    data = 8'($urandom());
    edges_before = edges;
    @(negedge clk);
    opened = edges - edges_before;
    if (!shift && !open_gate) begin
      closed_cycles++;
      if (opened != 0 || held !== previous) begin
        $display("ERROR closed: register gate rose %0d times with its enable low at %0t", opened, $time);
        errors++;
      end
    end else begin
      if (shift) begin
        shift_cycles++;
      end else begin
        open_cycles++;
      end
      if (opened != 1 || held !== data) begin
        $display("ERROR open: register gate rose %0d times (shift %b) at %0t", opened, shift, $time);
        errors++;
      end
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    @(negedge clk);
    cycle(1'b0, 1'b1);
    for (int i = 0; i < CYCLES; i++) begin
      cycle($urandom_range(0, 7) == 0, $urandom_range(0, 2) == 0);
    end
    if (closed_cycles == 0 || open_cycles == 0 || shift_cycles == 0) begin
      $display("ERROR coverage: register gate closed %0d, open %0d, shift %0d", closed_cycles, open_cycles, shift_cycles);
      errors++;
    end
    $display("%s register gate: closed %0d, open %0d, shift %0d cycles, %0d errors", errors == 0 ? "pass" : "FAIL",
             closed_cycles, open_cycles, shift_cycles, errors);
    done = 1'b1;
  end

endmodule
