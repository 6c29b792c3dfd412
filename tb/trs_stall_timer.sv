module trs_stall_timer (
  input  logic   clk,
  input  logic   waiting,
  input  longint progress,
  input  int     limit,
  output logic   fired
);

  int age = 0;
  int oldest = 0;
  longint seen = 0;

  initial fired = 1'b0;

  // the age restarts whenever the stream moves or stops waiting
  always @(posedge clk) begin
    if (!waiting || progress != seen) begin
      age = 0;
      seen = progress;
    end else begin
      age++;
      if (age > oldest) oldest = age;
      if (age >= limit) fired <= 1'b1;
    end
  end

endmodule
