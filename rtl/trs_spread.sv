module trs_spread
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
`ifdef TRS_C0
  input  logic test_enable,
`endif
  input  logic start,
  output logic done,
  output logic low_power,
  input  logic [3:0] num_lags,
  input  logic [8:0] num_rb,
  input  logic [11:0] pair_class,
  input  logic [5:0] pair_valid,
  input  logic [19:0] class_sep,
  input  logic [31:0] power_min,
  output logic [7:0] doppler_code,
  output logic [7:0] delay_code,
  output logic [15:0] mean_doppler,
  output logic [15:0] noise,
  output logic hist_rd_valid,
  output logic [5:0] hist_rd_addr,
  input  logic [63:0] hist_rd_data,
  output logic tbl_rd_valid,
  output logic [7:0] tbl_rd_addr,
  input  logic [31:0] tbl_rd_data
);

  localparam logic [16:0] GAIN = 17'd107922;
  localparam logic signed [18:0] PART_MAX = 19'sd262143;

  localparam logic [3:0] TAG_GP = 4'd0;
  localparam logic [3:0] TAG_A1 = 4'd1;
  localparam logic [3:0] TAG_A2 = 4'd2;
  localparam logic [3:0] TAG_AL = 4'd3;
  localparam logic [3:0] TAG_NP = 4'd4;
  localparam logic [3:0] TAG_DF = 4'd5;
  localparam logic [3:0] TAG_DT = 4'd6;
  localparam logic [3:0] TAG_RF2 = 4'd7;
  localparam logic [3:0] TAG_FR2 = 4'd8;
  localparam logic [3:0] TAG_FI2 = 4'd9;

  typedef enum logic [3:0] {
    S_IDLE,
    S_GATHER,
    S_MUL_A,
    S_WAIT_A,
    S_XY,
    S_NOISE,
    S_WAIT_NOISE,
    S_MUL_B,
    S_WAIT_B,
    S_PREP,
    S_RHO_F,
    S_WAIT_RF,
    S_RHO_T,
    S_WAIT_RT,
    S_SEARCH,
    S_FINISH
  } state_t;

  state_t state;
  logic active;

  // configuration of this run
  logic [10:0] terms;
  logic [3:0] lag;
  logic [18:0] half_gain_pairs;
  logic [4:0] sep0;
  logic [10:0] terms_next;
  logic [3:0] lag_next;
  logic [2:0] pairs0;

  // history reads and sums
  logic read_active;
  logic [4:0] read_count;
  logic [2:0] read_group;
  logic [2:0] return_valid;
  logic [4:0] return_count;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [33:0] word_re;
  logic signed [33:0] word_im;
  logic sum_ready;
  logic [2:0] sum_group;
  logic [2:0] groups_done;

  // scaled values
  logic [3:0] shift;
  logic [3:0] shift_first;
  logic [17:0] p;
  logic signed [18:0] q;
  logic signed [18:0] t_re;
  logic signed [18:0] t_im;
  logic signed [18:0] f1_re;
  logic signed [18:0] f1_im;
  logic signed [18:0] f2_re;
  logic signed [18:0] f2_im;
  logic signed [18:0] fl_re;
  logic signed [18:0] fl_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic power_low;

  // cordic jobs
  logic [1:0] cordic_job;
  logic cordic_busy;
  logic cordic_finished;
  logic cordic_start;
  logic signed [18:0] cordic_x;
  logic signed [18:0] cordic_y;
  logic cordic_done;
  logic [22:0] cordic_magnitude;
  logic [15:0] cordic_phase;
  logic [22:0] w_time;
  logic [22:0] w_lag1;
  logic [22:0] w_lag2;
  logic [22:0] w_lag;
  logic [15:0] phase;

  // count ratios
  logic [1:0] ratio_job;
  logic ratio_busy;
  logic ratio_finished;
  logic ratio_start;
  logic [19:0] r_lag1;
  logic [19:0] r_lag2;
  logic [19:0] r_lag;
  logic [3:0] ratio_lag;

  // divider
  logic div_start;
  logic [27:0] div_remainder;
  logic [3:0] div_bits;
  logic [27:0] div_divisor;
  logic [4:0] div_count;
  logic div_done;
  logic [19:0] div_quotient;

  // multiplier
  logic mul_valid;
  logic [3:0] mul_tag;
  logic [22:0] mul_a;
  logic [19:0] mul_b;
  logic mul_out_valid;
  logic [3:0] mul_out_tag;
  logic [41:0] mul_product;
  logic [1:0] mul_step;

  // results of the rho steps
  logic quotient_in;
  logic product_in;
  logic quotient_ready;
  logic product_ready;
  logic [3:0] wait_tag;

  // noise and normalization
  logic [21:0] gp;
  logic [25:0] a_lag1;
  logic [25:0] a_lag2;
  logic [25:0] a_lag;
  logic signed [28:0] x;
  logic [23:0] y;
  logic signed [29:0] y_minus_x;
  logic [14:0] noise_share;
  logic [14:0] noise_out;
  logic [17:0] noise_power;
  logic [21:0] freq_den;
  logic signed [22:0] q9;
  logic signed [22:0] rb_corrected;
  logic [27:0] time_den;
  logic [26:0] time_num;
  logic [15:0] rho_freq;
  logic [15:0] rho_time;
  logic [31:0] rho_freq_sq;

  // bisection
  logic [2:0] bit_index;
  logic [3:0] slot;
  logic [7:0] doppler_probe;
  logic [7:0] delay_probe;
  logic [7:0] probe_mask;
  logic [7:0] doppler_code_work;
  logic [7:0] delay_code_work;
  logic [6:0] time_address;
  logic [6:0] time_address_next;
  logic [7:0] freq_address_next;
  logic [12:0] time_index;
  logic [11:0] freq_index;
  logic [16:0] time_magnitude;
  logic [15:0] fr_magnitude;
  logic [15:0] fi_magnitude;
  logic [15:0] fi_held;
  logic signed [32:0] freq_margin;
  logic signed [32:0] freq_margin_held;
  logic [32:0] freq_final;

  assign noise = {1'b0, noise_out};

  // setup
  assign terms_next = 11'(num_rb) + 11'({num_rb, 1'b0});
  always_comb begin
    lag_next = num_lags;
    if (lag_next == 4'd0) begin
      lag_next = 4'd1;
    end
    if (lag_next > 4'd8) begin
      lag_next = 4'd8;
    end
    if (11'(lag_next) > terms_next - 11'd1) begin
      lag_next = 4'(terms_next - 11'd1);
    end
  end

  always_comb begin
    pairs0 = '0;
    for (int j = 0; j < 6; j++) begin
      if (pair_valid[j] && pair_class[2*j +: 2] == 2'd0) begin
        pairs0 = pairs0 + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      terms <= terms_next;
      lag <= lag_next;
      half_gain_pairs <= 19'(pairs0) * 19'(GAIN >> 1);
      sep0 <= class_sep[4:0];
    end
  end

  // history read requests
  assign read_group = read_count[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      hist_rd_valid <= 1'b0;
      hist_rd_addr <= '0;
    end else begin
      hist_rd_valid <= read_active;
      if (start && !active) begin
        read_active <= 1'b1;
        read_count <= '0;
      end else if (read_active) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'd23) begin
          read_active <= 1'b0;
        end
      end
      if (read_active) begin
        case (read_group)
          3'd0: hist_rd_addr <= 6'(WORD_RE_POWER) + 6'(read_count[1:0]);
          3'd1: hist_rd_addr <= 6'(WORD_TIME) + 6'(read_count[1:0]);
          3'd2: hist_rd_addr <= 6'(WORD_FREQ) + 6'(read_count[1:0]);
          3'd3: hist_rd_addr <= 6'(WORD_FREQ + 4) + 6'(read_count[1:0]);
          3'd4: hist_rd_addr <= {lag - 4'd1, read_count[1:0]};
          default: hist_rd_addr <= 6'(WORD_RB_POWER) + 6'(read_count[1:0]);
        endcase
      end
    end
  end

  // sums over antennas
  assign word_re = 34'(signed'(hist_rd_data[63:32]));
  assign word_im = 34'(signed'(hist_rd_data[31:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_count <= '0;
      sum_ready <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], hist_rd_valid};
      sum_ready <= return_valid[2] && return_count[1:0] == 2'd3;
      if (start && !active) begin
        return_count <= '0;
      end else if (return_valid[2]) begin
        return_count <= return_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      sum_re <= (return_count[1:0] == 2'd0 ? 34'sd0 : sum_re) + word_re;
      sum_im <= (return_count[1:0] == 2'd0 ? 34'sd0 : sum_im) + word_im;
      sum_group <= return_count[4:2];
    end
  end

  // common scale
  always_comb begin
    shift_first = 4'd0;
    for (int i = 18; i <= 32; i++) begin
      if (sum_re[i]) begin
        shift_first = 4'(i - 17);
      end
    end
  end

  function automatic logic signed [18:0] scale(input logic signed [33:0] value, input logic [3:0] amount);
    logic signed [33:0] shifted;
    shifted = value >>> amount;
    if (shifted > 34'(PART_MAX)) begin
      return PART_MAX;
    end else if (shifted < -34'(PART_MAX)) begin
      return -PART_MAX;
    end else begin
      return shifted[18:0];
    end
  endfunction

  assign scaled_re = scale(sum_re, shift);
  assign scaled_im = scale(sum_im, shift);

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      case (sum_group)
        3'd0: begin
          shift <= shift_first;
          p <= 18'(sum_re >> shift_first);
          power_low <= sum_re[33] || sum_re[32:0] < 33'(power_min == '0 ? 32'd1 : power_min);
        end
        3'd1: begin
          t_re <= scaled_re;
          t_im <= scaled_im;
        end
        3'd2: begin
          f1_re <= scaled_re;
          f1_im <= scaled_im;
        end
        3'd3: begin
          f2_re <= scaled_re;
          f2_im <= scaled_im;
        end
        3'd4: begin
          fl_re <= scaled_re;
          fl_im <= scaled_im;
        end
        default: begin
          q <= scaled_re;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_done <= '0;
    end else if (start && !active) begin
      groups_done <= '0;
    end else if (sum_ready) begin
      groups_done <= groups_done + 3'd1;
    end
  end

  // cordic on t, f1, f2 and fl
  always_comb begin
    case (cordic_job)
      2'd0: begin
        cordic_x = t_re;
        cordic_y = t_im;
      end
      2'd1: begin
        cordic_x = f1_re;
        cordic_y = f1_im;
      end
      2'd2: begin
        cordic_x = f2_re;
        cordic_y = f2_im;
      end
      default: begin
        cordic_x = fl_re;
        cordic_y = fl_im;
      end
    endcase
  end

  assign cordic_start = active && !cordic_busy && !cordic_finished && !power_low
                        && groups_done >= 3'(cordic_job) + 3'd2;

  trs_spread_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .done      (cordic_done),
    .magnitude (cordic_magnitude),
    .phase     (cordic_phase)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cordic_job <= '0;
      cordic_busy <= 1'b0;
      cordic_finished <= 1'b0;
    end else if (start && !active) begin
      cordic_job <= '0;
      cordic_busy <= 1'b0;
      cordic_finished <= 1'b0;
    end else if (cordic_start) begin
      cordic_busy <= 1'b1;
    end else if (cordic_done) begin
      cordic_busy <= 1'b0;
      cordic_job <= cordic_job + 2'd1;
      cordic_finished <= cordic_job == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_done) begin
      case (cordic_job)
        2'd0: begin
          w_time <= cordic_magnitude;
          phase <= cordic_phase;
        end
        2'd1: w_lag1 <= cordic_magnitude;
        2'd2: w_lag2 <= cordic_magnitude;
        default: w_lag <= cordic_magnitude;
      endcase
    end
  end

  // count ratios, 3N / (3N - k)
  always_comb begin
    case (ratio_job)
      2'd0: ratio_lag = 4'd1;
      2'd1: ratio_lag = 4'd2;
      default: ratio_lag = lag;
    endcase
  end

  assign ratio_start = active && !ratio_busy && !ratio_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_job <= '0;
      ratio_busy <= 1'b0;
      ratio_finished <= 1'b0;
    end else if (start && !active) begin
      ratio_job <= '0;
      ratio_busy <= 1'b0;
      ratio_finished <= 1'b0;
    end else if (ratio_start) begin
      ratio_busy <= 1'b1;
    end else if (ratio_busy && div_done) begin
      ratio_busy <= 1'b0;
      ratio_job <= ratio_job + 2'd1;
      ratio_finished <= ratio_job == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (ratio_busy && div_done) begin
      case (ratio_job)
        2'd0: r_lag1 <= div_quotient;
        2'd1: r_lag2 <= div_quotient;
        default: r_lag <= div_quotient;
      endcase
    end
  end

  // divider operands
  assign y_minus_x = 30'(signed'({1'b0, y})) - 30'(x);

  always_comb begin
    div_start = 1'b0;
    div_remainder = '0;
    div_bits = '0;
    div_divisor = '0;
    div_count = 5'd16;
    if (ratio_start) begin
      div_start = 1'b1;
      div_remainder = 28'(terms[10:4]);
      div_bits = terms[3:0];
      div_divisor = 28'(terms - 11'(ratio_lag));
      div_count = 5'd20;
    end else if (state == S_NOISE) begin
      div_start = 1'b1;
      div_remainder = y_minus_x[29] ? 28'd0 : y_minus_x[27:0];
      div_divisor = 28'(y);
      div_count = 5'd15;
    end else if (state == S_RHO_F) begin
      div_start = 1'b1;
      div_remainder = 28'(a_lag[25:1]);
      div_bits = {a_lag[0], 3'd0};
      div_divisor = 28'(freq_den);
    end else if (state == S_RHO_T) begin
      div_start = 1'b1;
      div_remainder = {time_num, 1'b0};
      div_divisor = time_den;
    end
  end

  trs_spread_div u_div (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (div_start),
    .in_remainder (div_remainder),
    .in_bits      (div_bits),
    .in_divisor   (div_divisor),
    .in_count     (div_count),
    .done         (div_done),
    .quotient     (div_quotient)
  );

  // multiplier operands
  assign fr_magnitude = tbl_rd_data[31] ? 16'(-tbl_rd_data[31:16]) : tbl_rd_data[31:16];
  assign fi_magnitude = tbl_rd_data[15] ? 16'(-tbl_rd_data[15:0]) : tbl_rd_data[15:0];

  always_comb begin
    mul_valid = 1'b0;
    mul_tag = TAG_GP;
    mul_a = '0;
    mul_b = '0;
    case (state)
      S_MUL_A: begin
        mul_valid = 1'b1;
        case (mul_step)
          2'd0: begin
            mul_tag = TAG_GP;
            mul_a = 23'(p);
            mul_b = 20'(GAIN);
          end
          2'd1: begin
            mul_tag = TAG_A1;
            mul_a = w_lag1;
            mul_b = r_lag1;
          end
          2'd2: begin
            mul_tag = TAG_A2;
            mul_a = w_lag2;
            mul_b = r_lag2;
          end
          default: begin
            mul_tag = TAG_AL;
            mul_a = w_lag;
            mul_b = r_lag;
          end
        endcase
      end
      S_MUL_B: begin
        mul_valid = 1'b1;
        if (mul_step == 2'd0) begin
          mul_tag = TAG_NP;
          mul_a = 23'(p);
          mul_b = 20'(noise_share);
        end else begin
          mul_tag = TAG_DF;
          mul_a = 23'(gp);
          mul_b = 20'(17'd32768 - 17'(noise_share));
        end
      end
      S_RHO_F: begin
        mul_valid = 1'b1;
        mul_tag = TAG_DT;
        mul_a = rb_corrected[22] ? 23'd0 : 23'(rb_corrected);
        mul_b = {half_gain_pairs, 1'b0};
      end
      S_RHO_T: begin
        mul_valid = 1'b1;
        mul_tag = TAG_RF2;
        mul_a = 23'(rho_freq);
        mul_b = 20'(rho_freq);
      end
      S_SEARCH: begin
        if (slot == 4'd4) begin
          mul_valid = 1'b1;
          mul_tag = TAG_FR2;
          mul_a = 23'(fr_magnitude);
          mul_b = 20'(fr_magnitude);
        end else if (slot == 4'd5) begin
          mul_valid = 1'b1;
          mul_tag = TAG_FI2;
          mul_a = 23'(fi_held);
          mul_b = 20'(fi_held);
        end
      end
      default: begin
      end
    endcase
  end

  trs_spread_mul u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (mul_valid),
    .in_tag      (mul_tag),
    .in_a        (mul_a),
    .in_b        (mul_b),
    .out_valid   (mul_out_valid),
    .out_tag     (mul_out_tag),
    .out_product (mul_product)
  );

  // a rho step moves on only with both its quotient and its product, because a
  // division that saturates ends before the product is written
  assign wait_tag = state == S_WAIT_RF ? TAG_DT : TAG_RF2;
  assign quotient_ready = div_done || quotient_in;
  assign product_ready = (mul_out_valid && mul_out_tag == wait_tag) || product_in;

  // products
  assign freq_margin = 33'(rho_freq_sq) - 33'(mul_product[31:0]);
  assign freq_final = freq_margin_held - 33'(mul_product[31:0]);

  always_ff @(posedge clk) begin
    if (mul_out_valid) begin
      case (mul_out_tag)
        TAG_GP: gp <= mul_product[34:13];
        TAG_A1: a_lag1 <= mul_product[41:16];
        TAG_A2: a_lag2 <= mul_product[41:16];
        TAG_AL: a_lag <= mul_product[41:16];
        TAG_NP: noise_power <= mul_product[32:15];
        TAG_DF: freq_den <= mul_product[36:15] == '0 ? 22'd1 : mul_product[36:15];
        TAG_DT: time_den <= mul_product[40:13] == '0 ? 28'd1 : mul_product[40:13];
        TAG_RF2: rho_freq_sq <= mul_product[31:0];
        default: begin
        end
      endcase
    end
  end

  // bisection addresses
  assign probe_mask = 8'((9'd1 << bit_index) - 9'd1);
  assign doppler_probe = doppler_code_work | probe_mask;
  assign delay_probe = delay_code_work | probe_mask;
  assign time_index = 13'(doppler_probe) * 13'(sep0);
  assign freq_index = 12'(delay_probe) * 12'(lag);
  assign time_address_next = time_index[12:3] > 10'd127 ? 7'd127 : 7'(time_index[12:3]);
  assign freq_address_next = 8'd128 + (freq_index[11:2] > 10'd127 ? 8'd127 : 8'(freq_index[11:2]));
  assign time_magnitude = tbl_rd_data[15] ? 17'(-signed'({tbl_rd_data[15], tbl_rd_data[15:0]})) : 17'(tbl_rd_data[15:0]);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      active <= 1'b0;
      mul_step <= '0;
      quotient_in <= 1'b0;
      product_in <= 1'b0;
      slot <= '0;
      bit_index <= '0;
      tbl_rd_valid <= 1'b0;
      tbl_rd_addr <= '0;
      done <= 1'b0;
      low_power <= 1'b0;
`ifndef TRS_C0
      doppler_code <= '0;
      delay_code <= '0;
      mean_doppler <= '0;
      noise_out <= '0;
`endif
    end else begin
      done <= 1'b0;
      tbl_rd_valid <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            active <= 1'b1;
            state <= S_GATHER;
          end
        end

        S_GATHER: begin
          if (groups_done == 3'd6 && ratio_finished) begin
            if (power_low) begin
              state <= S_FINISH;
            end else if (cordic_finished) begin
              mul_step <= '0;
              state <= S_MUL_A;
            end
          end
        end

        S_MUL_A: begin
          mul_step <= mul_step + 2'd1;
          if (mul_step == 2'd3) begin
            state <= S_WAIT_A;
          end
        end

        S_WAIT_A: begin
          if (mul_out_valid && mul_out_tag == TAG_AL) begin
            state <= S_XY;
          end
        end

        S_XY: begin
          state <= S_NOISE;
        end

        S_NOISE: begin
          state <= S_WAIT_NOISE;
        end

        S_WAIT_NOISE: begin
          if (div_done) begin
            mul_step <= '0;
            state <= S_MUL_B;
          end
        end

        S_MUL_B: begin
          mul_step <= mul_step + 2'd1;
          if (mul_step == 2'd1) begin
            state <= S_WAIT_B;
          end
        end

        S_WAIT_B: begin
          if (mul_out_valid && mul_out_tag == TAG_DF) begin
            state <= S_PREP;
          end
        end

        S_PREP: begin
          state <= S_RHO_F;
        end

        S_RHO_F: begin
          quotient_in <= 1'b0;
          product_in <= 1'b0;
          state <= S_WAIT_RF;
        end

        S_WAIT_RF: begin
          quotient_in <= quotient_ready;
          product_in <= product_ready;
          if (quotient_ready && product_ready) begin
            state <= S_RHO_T;
          end
        end

        S_RHO_T: begin
          quotient_in <= 1'b0;
          product_in <= 1'b0;
          state <= S_WAIT_RT;
        end

        S_WAIT_RT: begin
          quotient_in <= quotient_ready;
          product_in <= product_ready;
          if (quotient_ready && product_ready) begin
            bit_index <= 3'd7;
            slot <= '0;
            state <= S_SEARCH;
          end
        end

        S_SEARCH: begin
          slot <= slot + 4'd1;
          case (slot)
            4'd0: begin
              tbl_rd_valid <= 1'b1;
              tbl_rd_addr <= freq_address_next;
            end
            4'd1: begin
              tbl_rd_valid <= 1'b1;
              tbl_rd_addr <= {1'b0, time_address};
            end
            4'd8: begin
              slot <= '0;
              bit_index <= bit_index - 3'd1;
              if (bit_index == 3'd0) begin
                state <= S_FINISH;
              end
            end
            default: begin
            end
          endcase
        end

        default: begin
          done <= 1'b1;
          low_power <= power_low;
`ifndef TRS_C0
          if (!power_low) begin
            doppler_code <= doppler_code_work;
            delay_code <= delay_code_work;
            mean_doppler <= phase;
            noise_out <= noise_share;
          end
`endif
          active <= 1'b0;
          state <= S_IDLE;
        end
      endcase
    end
  end

`ifdef TRS_C0
  // revision C0: the estimates are gated by hand with the reset in the enable. The data
  // selects on the update alone, which is low in the cycle that the reset ends, so a reset
  // that a testbench drives on the clock edge can't load a stale estimate.
  logic       result_update;
  logic       result_load;
  logic [2:0] result_clock;

  assign result_update = rst_n && state == S_FINISH && !power_low;
  assign result_load = result_update || !rst_n;

  for (genvar g = 0; g < 3; g++) begin : g_result_gate
    trs_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_load),
      .test_enable (test_enable),
      .gated_clk   (result_clock[g])
    );
  end

  always_ff @(posedge result_clock[0]) mean_doppler <= result_update ? phase : '0;
  always_ff @(posedge result_clock[1]) noise_out <= result_update ? noise_share : '0;

  always_ff @(posedge result_clock[2]) begin
    doppler_code <= result_update ? doppler_code_work : '0;
    delay_code <= result_update ? delay_code_work : '0;
  end
`endif

  // arithmetic steps
  always_ff @(posedge clk) begin
    case (state)
      S_XY: begin
        x <= lag == 4'd1 ? 29'(a_lag1) + 29'({a_lag1, 1'b0}) : 29'({a_lag1, 2'b00}) - 29'(a_lag2);
        y <= 24'(gp) + 24'({gp, 1'b0});
        q9 <= 23'(q) + (23'(q) <<< 3);
        time_num <= 27'({w_time, 3'd0}) + 27'(w_time);
      end
      S_WAIT_NOISE: begin
        if (div_done) begin
          noise_share <= div_quotient[14:0];
        end
      end
      S_PREP: begin
        rb_corrected <= q9 - 23'(noise_power);
      end
      S_WAIT_RF: begin
        if (div_done) begin
          rho_freq <= div_quotient[15:0];
        end
      end
      S_WAIT_RT: begin
        if (div_done) begin
          rho_time <= div_quotient[15:0];
        end
      end
      default: begin
      end
    endcase
  end

  // bisection steps
  always_ff @(posedge clk) begin
    if (state == S_WAIT_RT) begin
      doppler_code_work <= '0;
      delay_code_work <= '0;
    end else if (state == S_SEARCH) begin
      case (slot)
        4'd0: time_address <= time_address_next;
        4'd4: fi_held <= fi_magnitude;
        4'd5: begin
          if (time_magnitude > 17'(rho_time)) begin
            doppler_code_work[bit_index] <= 1'b1;
          end
        end
        4'd7: freq_margin_held <= freq_margin;
        4'd8: begin
          if (freq_final[32]) begin
            delay_code_work[bit_index] <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
