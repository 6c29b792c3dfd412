module trs_chol_rsqrt
  import trs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [27:0] pivot,
  input  logic [3:0]  column_in,
  output logic        clamp,
  output logic        done,
  output logic        ready,
  output logic [23:0] mantissa,
  output logic [2:0]  exponent,
  output logic [3:0]  column
);

  localparam logic [21:0] MIN_PIVOT = {1'b0, MIN_LOAD, 5'd0};
  localparam logic [21:0] MAX_PIVOT = '1;

  logic [9:0]  valid;
  logic [27:0] pivot_reg;
  logic [3:0]  column_reg;
  logic [21:0] clamped;
  logic [21:0] normalized;
  logic [2:0]  shift;
  logic [11:0] seed;

  // valid bits for cycles P + 1 to P + 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:0], start};
    end
  end

  // register the pivot
  always_ff @(posedge clk) begin
    if (start) begin
      pivot_reg <= pivot;
      column_reg <= column_in;
    end
  end

  // clamp
  logic below;
  logic above;

  assign below = pivot_reg[27] || pivot_reg[26:0] < 27'(MIN_PIVOT);
  assign above = !pivot_reg[27] && pivot_reg[26:22] != 5'd0;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      clamped <= below ? MIN_PIVOT : above ? MAX_PIVOT : pivot_reg[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp <= 1'b0;
    end else begin
      clamp <= valid[0] && below;
    end
  end

  // normalize to [1, 4) by an even shift
  logic [2:0] half_shift;

  always_comb begin
    if (clamped[21:20] != 2'd0) begin
      half_shift = 3'd0;
    end else if (clamped[19:18] != 2'd0) begin
      half_shift = 3'd1;
    end else if (clamped[17:16] != 2'd0) begin
      half_shift = 3'd2;
    end else if (clamped[15:14] != 2'd0) begin
      half_shift = 3'd3;
    end else if (clamped[13:12] != 2'd0) begin
      half_shift = 3'd4;
    end else begin
      half_shift = 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      normalized <= clamped << {half_shift, 1'b0};
      shift <= half_shift;
    end
  end

  // seed table
  logic [7:0]  seed_index;
  logic [11:0] seed_value;

  assign seed_index = normalized[21] ? {1'b1, normalized[20:14]} : {1'b0, normalized[19:13]};

  trs_chol_seed u_seed (
    .index (seed_index),
    .seed  (seed_value)
  );

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      seed <= seed_value;
    end
  end

  // newton step
  logic signed [25:0] square;
  logic signed [47:0] scaled;
  logic signed [32:0] correction;

  trs_chol_mult #(.A_BITS(13), .B_BITS(13)) u_square (
    .clk     (clk),
`ifdef TRS_C0
    .parts_enable   (valid[3]),
    .product_enable (valid[4]),
`endif
    .a       ({1'b0, seed}),
    .b       ({1'b0, seed}),
    .product (square)
  );

  trs_chol_mult #(.A_BITS(23), .B_BITS(25)) u_scaled (
    .clk     (clk),
`ifdef TRS_C0
    .parts_enable   (valid[5]),
    .product_enable (valid[6]),
`endif
    .a       ({1'b0, normalized}),
    .b       ({1'b0, square[23:0]}),
    .product (scaled)
  );

  // bits 37:18 hold M y^2 - 1 whole, since the seed keeps it below 2^-7
  trs_chol_mult #(.A_BITS(13), .B_BITS(20)) u_correction (
    .clk     (clk),
`ifdef TRS_C0
    .parts_enable   (valid[7]),
    .product_enable (valid[8]),
`endif
    .a       ({1'b0, seed}),
    .b       (scaled[37:18]),
    .product (correction)
  );

  // round
  logic signed [33:0] step;

  assign step = (34'(correction) + 34'sd32768) >>> 16;

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      mantissa <= 24'({seed, 11'd0} - step[23:0]);
      exponent <= shift;
      column <= column_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ready <= 1'b0;
    end else if (valid[9]) begin
      ready <= 1'b1;
    end
  end

endmodule
