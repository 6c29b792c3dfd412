module trs_input_stream
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic item_valid,
  output logic item_ready,
  input  logic [1:0] item_kind,
  input  logic [95:0] item_data,
  input  logic item_first,
  input  logic [1:0] item_pos,
  input  logic item_rb_start,
  input  logic item_rb_last,
  input  logic item_rb_first,
  output logic re_valid,
  input  logic re_ready,
  output logic [1:0] re_kind,
  output logic [95:0] re_data,
  output logic re_first,
  output logic [1:0] re_pos,
  output logic re_rb_valid,
  output logic [95:0] re_rb_avg,
  output logic pw_valid,
  input  logic pw_ready,
  output logic [2:0] pw_addr,
  output logic [35:0] pw_data,
  output logic pw_last,
  output logic [1:0] pw_pos
);

  localparam logic [1:0] KIND_RE = 2'd0;
  localparam logic [1:0] KIND_WHOLE = 2'd1;

  localparam int PARTS = 2 * ANTENNAS;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [95:0] data;
    logic first;
    logic [1:0] pos;
    logic rb_start;
    logic rb_last;
    logic rb_first;
  } item_t;

  item_t stage0;
  item_t stage1;
  item_t stage2;

  // The whole pipeline moves together. A whole symbol's end item waits in
  // stage 2 until the power words of the symbol before it have left.
  logic advance;
  logic power_busy;
  logic power_block;

  assign power_block = stage2.valid && (stage2.kind == KIND_WHOLE) && power_busy;
  assign advance = (!re_valid || re_ready) && !power_block;
  assign item_ready = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
      stage2 <= '0;
    end else if (advance) begin
      stage0.valid <= item_valid;
      if (item_valid) begin
        stage0.kind <= item_kind;
        stage0.data <= item_data;
        stage0.first <= item_first;
        stage0.pos <= item_pos;
        stage0.rb_start <= item_rb_start;
        stage0.rb_last <= item_rb_last;
        stage0.rb_first <= item_rb_first;
      end
      stage1 <= stage0;
      stage2 <= stage1;
    end
  end

  logic stage0_re;
  logic stage1_re;
  logic stage2_re;

  assign stage0_re = stage0.valid && (stage0.kind == KIND_RE);
  assign stage1_re = stage1.valid && (stage1.kind == KIND_RE);
  assign stage2_re = stage2.valid && (stage2.kind == KIND_RE);

  function automatic logic [22:0] square(input logic [11:0] value);
    logic signed [23:0] wide;
    wide = 24'(signed'(value));
    return 23'(wide * wide);
  endfunction

  // RB sums in stage 1
  logic signed [13:0] rb_sum [PARTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        rb_sum[part] <= '0;
      end
    end else if (advance && stage0_re) begin
      for (int part = 0; part < PARTS; part++) begin
        rb_sum[part] <= (stage0.rb_start ? 14'sd0 : rb_sum[part]) + 14'(signed'(stage0.data[12*part +: 12]));
      end
    end
  end

  // divide by 3 as (s * 10923 + 16384) >>> 15, with 10923 = 85 * 128 + 43,
  // split into two partial products in stage 2 and added in stage 3
  logic signed [20:0] upper_product [PARTS];
  logic signed [20:0] lower_product [PARTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        upper_product[part] <= '0;
        lower_product[part] <= '0;
      end
    end else if (advance && stage1_re && stage1.rb_last) begin
      for (int part = 0; part < PARTS; part++) begin
        upper_product[part] <= (21'(rb_sum[part]) <<< 6) + (21'(rb_sum[part]) <<< 4) + (21'(rb_sum[part]) <<< 2) + 21'(rb_sum[part]);
        lower_product[part] <= (21'(rb_sum[part]) <<< 5) + (21'(rb_sum[part]) <<< 3) + (21'(rb_sum[part]) <<< 1) + 21'(rb_sum[part]) + 21'sd16384;
      end
    end
  end

  logic [95:0] average;

  always_comb begin
    logic signed [27:0] rounded;
    for (int part = 0; part < PARTS; part++) begin
      rounded = (28'(upper_product[part]) <<< 7) + 28'(lower_product[part]);
      average[12*part +: 12] = rounded[26:15];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
      re_kind <= '0;
      re_data <= '0;
      re_first <= 1'b0;
      re_pos <= '0;
      re_rb_valid <= 1'b0;
      re_rb_avg <= '0;
    end else if (advance) begin
      re_valid <= stage2.valid;
      re_rb_valid <= stage2_re && stage2.rb_last;
      if (stage2.valid) begin
        re_kind <= stage2.kind;
        re_data <= stage2.data;
        re_first <= stage2.first;
        re_pos <= stage2.pos;
      end
      if (stage2_re && stage2.rb_last) begin
        re_rb_avg <= average;
      end
    end else if (re_ready) begin
      re_valid <= 1'b0;
    end
  end

  // RE power: squares in stage 1, sums in stage 2
  logic [22:0] re_square [PARTS];
  logic [35:0] re_power [ANTENNAS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        re_square[part] <= '0;
      end
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        re_power[antenna] <= '0;
      end
    end else if (advance) begin
      if (stage0_re) begin
        for (int part = 0; part < PARTS; part++) begin
          re_square[part] <= square(stage0.data[12*part +: 12]);
        end
      end
      if (stage1_re) begin
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          re_power[antenna] <= (stage1.first ? 36'd0 : re_power[antenna]) + 36'(re_square[2*antenna]) + 36'(re_square[2*antenna+1]);
        end
      end
    end
  end

  // RB power, two cycles behind the output register
  logic average_new;
  logic average_first;
  logic whole_new;
  logic [22:0] rb_square [PARTS];
  logic square_valid;
  logic square_first;
  logic square_whole;
  logic [35:0] rb_power [ANTENNAS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_new <= 1'b0;
      average_first <= 1'b0;
      whole_new <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_whole <= 1'b0;
      for (int part = 0; part < PARTS; part++) begin
        rb_square[part] <= '0;
      end
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        rb_power[antenna] <= '0;
      end
    end else begin
      average_new <= advance && stage2_re && stage2.rb_last;
      average_first <= stage2.rb_first;
      whole_new <= advance && stage2.valid && (stage2.kind == KIND_WHOLE);
      square_valid <= average_new;
      square_first <= average_first;
      square_whole <= whole_new;
      if (average_new) begin
        for (int part = 0; part < PARTS; part++) begin
          rb_square[part] <= square(re_rb_avg[12*part +: 12]);
        end
      end
      if (square_valid) begin
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          rb_power[antenna] <= (square_first ? 36'd0 : rb_power[antenna]) + 36'(rb_square[2*antenna]) + 36'(rb_square[2*antenna+1]);
        end
      end
    end
  end

  // power words, RE sums taken as the end item leaves stage 2 and RB sums
  // two cycles later
  typedef enum logic [1:0] {
    POWER_IDLE,
    POWER_FILL,
    POWER_SEND
  } power_state_t;

  power_state_t power_state;
  logic [35:0] power_word [8];
  logic capture_re;

  assign capture_re = advance && stage2.valid && (stage2.kind == KIND_WHOLE);
  assign power_busy = (power_state != POWER_IDLE);
  assign pw_valid = (power_state == POWER_SEND);
  assign pw_data = power_word[0];
  assign pw_last = (pw_addr == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_state <= POWER_IDLE;
      pw_addr <= '0;
      pw_pos <= '0;
      for (int word = 0; word < 8; word++) begin
        power_word[word] <= '0;
      end
    end else begin
      case (power_state)
        POWER_IDLE: begin
          if (capture_re) begin
            power_state <= POWER_FILL;
            pw_pos <= stage2.pos;
            pw_addr <= '0;
            for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
              power_word[antenna] <= re_power[antenna];
            end
          end
        end

        POWER_FILL: begin
          if (square_whole) begin
            power_state <= POWER_SEND;
            for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
              power_word[ANTENNAS + antenna] <= rb_power[antenna];
            end
          end
        end

        POWER_SEND: begin
          if (pw_ready) begin
            pw_addr <= pw_addr + 3'd1;
            for (int word = 0; word < 7; word++) begin
              power_word[word] <= power_word[word + 1];
            end
            if (pw_last) begin
              power_state <= POWER_IDLE;
            end
          end
        end

        default: power_state <= POWER_IDLE;
      endcase
    end
  end

endmodule
