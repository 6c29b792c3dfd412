module trs_spread_div (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [27:0] in_remainder,
  input  logic [3:0] in_bits,
  input  logic [27:0] in_divisor,
  input  logic [4:0] in_count,
  output logic done,
  output logic [19:0] quotient
);

  logic [27:0] remainder;
  logic [27:0] divisor;
  logic [3:0] bits;
  logic [4:0] count;
  logic checking;
  logic running;
  logic [29:0] trial;
  logic [19:0] all_ones;

  assign trial = {1'b0, remainder, bits[3]} - {2'b00, divisor};
  assign all_ones = 20'hfffff >> (5'd20 - count);

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= in_remainder;
      divisor <= in_divisor;
      bits <= in_bits;
      count <= in_count;
    end else if (running) begin
      remainder <= trial[29] ? {remainder[26:0], bits[3]} : trial[27:0];
      bits <= {bits[2:0], 1'b0};
      count <= count - 5'd1;
    end
  end

  // quotient
  always_ff @(posedge clk) begin
    if (checking) begin
      quotient <= (remainder >= divisor) ? all_ones : '0;
    end else if (running) begin
      quotient <= {quotient[18:0], ~trial[29]};
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      checking <= start;
      done <= 1'b0;
      if (start) begin
        running <= 1'b0;
      end else if (checking) begin
        running <= remainder < divisor;
        done <= remainder >= divisor;
      end else if (running && count == 5'd1) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
