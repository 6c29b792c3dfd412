module trs_spread_cordic (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [18:0] in_x,
  input  logic signed [18:0] in_y,
  output logic done,
  output logic [22:0] magnitude,
  output logic [15:0] phase
);

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [19:0] z;
  logic [3:0] step;
  logic running;
  logic zero;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic [19:0] angle;
  logic [19:0] rounded;

  // atan(2^-i) in 2^-20 turn
  always_comb begin
    case (step)
      4'd0: angle = 20'd131072;
      4'd1: angle = 20'd77376;
      4'd2: angle = 20'd40884;
      4'd3: angle = 20'd20753;
      4'd4: angle = 20'd10417;
      4'd5: angle = 20'd5213;
      4'd6: angle = 20'd2607;
      4'd7: angle = 20'd1304;
      4'd8: angle = 20'd652;
      4'd9: angle = 20'd326;
      4'd10: angle = 20'd163;
      4'd11: angle = 20'd81;
      4'd12: angle = 20'd41;
      4'd13: angle = 20'd20;
      4'd14: angle = 20'd10;
      default: angle = 20'd5;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk) begin
    if (start) begin
      x <= in_x[18] ? -(24'(in_x) <<< 3) : 24'(in_x) <<< 3;
      y <= in_x[18] ? -(24'(in_y) <<< 3) : 24'(in_y) <<< 3;
      z <= in_x[18] ? 20'h80000 : 20'h00000;
      zero <= in_x == 19'sd0 && in_y == 19'sd0;
      step <= 4'd0;
    end else if (running) begin
      if (!y[23]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && step == 4'd15;
      if (start) begin
        running <= 1'b1;
      end else if (step == 4'd15) begin
        running <= 1'b0;
      end
    end
  end

  // outputs
  assign rounded = z + 20'd8;
  assign magnitude = x[22:0];
  assign phase = zero ? 16'd0 : rounded[19:4];

endmodule
