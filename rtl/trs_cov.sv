module trs_cov
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
`ifdef TRS_C0
  input  logic test_enable,
`endif
  input  logic start,
  output logic done,
  input  logic [7:0] doppler_code,
  input  logic [7:0] delay_code,
  input  logic [15:0] noise,
  input  logic [15:0] noise_floor,
  input  logic [19:0] trs_pos,
  input  logic [4:0] target_start,
  output logic tbl_rd_valid,
  output logic [7:0] tbl_rd_addr,
  input  logic [31:0] tbl_rd_data,
  output logic mat_wr_valid,
  output logic [3:0] mat_wr_row,
  output logic [3:0] mat_wr_col,
  output logic [45:0] mat_wr_data,
  output logic mat_go,
  output logic mat_size,
  output logic rhs_wr_valid,
  output logic rhs_wr_vec,
  output logic [3:0] rhs_wr_index,
  output logic [45:0] rhs_wr_data,
  output logic rhs_go,
  output logic rhs_go_vec,
  output logic [6:0] rhs_go_tap,
  input  logic [1:0] rhs_free,
  input  logic chol_idle
);

  typedef enum logic [1:0] {
    B_FREQ_MATRIX,
    B_FREQ_RHS,
    B_TIME_MATRIX,
    B_TIME_RHS
  } block_t;

  typedef enum logic [2:0] {
    C_IDLE,
    C_SEARCH,
    C_WAIT,
    C_ISSUE,
    C_DRAIN,
    C_END
  } state_t;

  localparam logic [7:0] DELAY_LIMIT = 8'd56;
  localparam logic [12:0] TIME_REACH = 13'd1016;
  localparam logic [3:0] SEARCH_LAST = 4'd2;

  // one table read in flight, two for each entry
  typedef struct packed {
    logic valid;
    logic upper;
    logic freq;
    logic matrix;
    logic diagonal;
    logic conjugate;
    logic zero;
    logic vec;
    logic [3:0] row;
    logic [3:0] col;
  } entry_t;

  // one interpolated entry
  typedef struct packed {
    logic valid;
    logic matrix;
    logic diagonal;
    logic conjugate;
    logic zero;
    logic vec;
    logic [3:0] row;
    logic [3:0] col;
  } result_t;

  state_t state;
  block_t block;
  logic [3:0] number;
  logic [3:0] row;
  logic [3:0] col;
  logic [1:0] settle;
  logic half;
  logic [15:0] load;
  logic [7:0] delay_limited;
  logic [15:0] load_next;
  logic [3:0] last_row;
  logic last_entry;
  logic block_ready;
  logic pipe_busy;

  logic signed [6:0] distance;
  logic [4:0] position [4];
  logic [4:0] position_row;
  logic [4:0] position_col;
  logic [5:0] reach;
  logic [2:0] reach_step;
  logic [5:0] reach_trial;
  logic [4:0] pair_separation [6];
  logic [5:0] pair_inside;
  logic [3:0] pair_row [4];

  logic signed [6:0] target_distance [4];
  logic [5:0] target_span [4];
  logic [3:0] target_inside;
  logic [1:0] rank_next [4];
  logic [1:0] rank [4];
  logic [3:0] used_next;
  logic [3:0] used;
  logic [3:0] matrix_used;
  logic matrix_ready;
  logic new_matrix;
  logic signed [6:0] anchor;

  entry_t issue;
  entry_t stage1;
  entry_t stage2;
  entry_t stage3;
  entry_t stage4;
  entry_t stage5;
  result_t stage6;
  logic signed [6:0] stage1_distance;
  logic [5:0] magnitude;
  logic [13:0] index;
  logic [10:0] index_shifted;
  logic index_past;
  logic [6:0] entry_index;
  logic [6:0] next_index;
  logic [3:0] fraction;
  logic [3:0] fraction2;
  logic [3:0] fraction3;
  logic [3:0] fraction4;
  logic [3:0] fraction5;
  logic [4:0] remainder;

  logic signed [15:0] word_re;
  logic signed [15:0] word_im;
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [21:0] weighted_re;
  logic signed [21:0] weighted_im;
  logic signed [15:0] value_re;
  logic signed [15:0] value_im;
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;
  logic signed [17:0] entry_re_held;
  logic signed [16:0] entry_im_held;
  logic [3:0] entry_row;
  logic [5:0] go_tap;

  // diagonal load
  always_comb begin
    load_next = noise;
    if (noise_floor > load_next) begin
      load_next = noise_floor;
    end
    if (MIN_LOAD > load_next) begin
      load_next = MIN_LOAD;
    end
  end

  assign rhs_go_tap = {go_tap, 1'b0};

  // entry distance
  assign position[0] = trs_pos[4:0];
  assign position[1] = trs_pos[9:5];
  assign position[2] = trs_pos[14:10];
  assign position[3] = trs_pos[19:15];
  assign position_row = position[row[1:0]];
  assign position_col = position[col[1:0]];

  always_comb begin
    case (block)
      B_FREQ_MATRIX: distance = 7'sd0 - 7'(signed'({1'b0, row - col, 2'b00}));
      B_FREQ_RHS: distance = 7'sd16 + 7'(signed'({1'b0, number})) - 7'(signed'({1'b0, row, 2'b00}));
      B_TIME_MATRIX: distance = 7'(signed'({2'b00, position_row})) - 7'(signed'({2'b00, position_col}));
      default: distance = anchor - 7'(signed'({2'b00, position_row}));
    endcase
  end

  always_comb begin
    issue.valid = state == C_ISSUE;
    issue.upper = half;
    issue.freq = block == B_FREQ_MATRIX || block == B_FREQ_RHS;
    issue.matrix = block == B_FREQ_MATRIX || block == B_TIME_MATRIX;
    issue.diagonal = issue.matrix && row == col;
    issue.conjugate = distance < 0;
    // a time value between positions that the target does not use is written as 0
    issue.zero = block == B_TIME_MATRIX ? row != col && !(used[row[1:0]] && used[col[1:0]])
                                        : block == B_TIME_RHS && !used[row[1:0]];
    issue.vec = number[0];
    issue.row = row;
    issue.col = col;
  end

  // block limits
  always_comb begin
    case (block)
      B_FREQ_MATRIX: last_row = 4'd9;
      B_FREQ_RHS: last_row = 4'd9;
      default: last_row = 4'd3;
    endcase
  end

  assign last_entry = row == last_row && (!issue.matrix || col == last_row);
  assign pipe_busy = stage1.valid || stage2.valid || stage3.valid || stage4.valid || stage5.valid
                     || stage6.valid || mat_wr_valid || rhs_wr_valid;

  always_comb begin
    case (block)
      B_FREQ_MATRIX: block_ready = chol_idle;
      B_TIME_MATRIX: block_ready = chol_idle;
      default: block_ready = rhs_free[number[0]];
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= C_IDLE;
      block <= B_FREQ_MATRIX;
      number <= '0;
      row <= '0;
      col <= '0;
      settle <= '0;
      half <= 1'b0;
      done <= 1'b0;
      mat_go <= 1'b0;
      mat_size <= 1'b0;
      rhs_go <= 1'b0;
      rhs_go_vec <= 1'b0;
      go_tap <= '0;
      matrix_used <= '0;
      matrix_ready <= 1'b0;
    end else begin
      done <= 1'b0;
      mat_go <= 1'b0;
      rhs_go <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        C_IDLE: begin
          if (start) begin
            block <= B_FREQ_MATRIX;
            number <= '0;
            matrix_ready <= 1'b0;
            state <= C_WAIT;
          end
        end

        C_SEARCH: begin
          row <= row + 4'd1;
          if (row == SEARCH_LAST) begin
            state <= C_WAIT;
            if (new_matrix) begin
              block <= B_TIME_MATRIX;
            end
          end
        end

        C_WAIT: begin
          row <= '0;
          col <= '0;
          if (block_ready && settle == 2'd0) begin
            state <= C_ISSUE;
          end
        end

        C_ISSUE: begin
          half <= !half;
          if (half) begin
            if (issue.matrix && col != row) begin
              col <= col + 4'd1;
            end else begin
              col <= '0;
              row <= row + 4'd1;
            end
            if (last_entry) begin
              state <= C_DRAIN;
            end
          end
        end

        C_DRAIN: begin
          if (!pipe_busy) begin
            settle <= 2'd3;
            state <= C_WAIT;
            row <= '0;
            case (block)
              B_FREQ_MATRIX: begin
                mat_go <= 1'b1;
                mat_size <= 1'b0;
                block <= B_FREQ_RHS;
                number <= '0;
              end
              B_FREQ_RHS: begin
                rhs_go <= 1'b1;
                rhs_go_vec <= number[0];
                go_tap <= 6'({number, 2'b00}) + 6'(number);
                number <= number + 4'd1;
                if (number == 4'd3) begin
                  block <= B_TIME_RHS;
                  number <= '0;
                  state <= C_SEARCH;
                end
              end
              B_TIME_MATRIX: begin
                mat_go <= 1'b1;
                mat_size <= 1'b1;
                matrix_used <= used;
                matrix_ready <= 1'b1;
                block <= B_TIME_RHS;
              end
              default: begin
                rhs_go <= 1'b1;
                rhs_go_vec <= number[0];
                go_tap <= 6'd20 + 6'({number, 1'b0});
                number <= number + 4'd1;
                state <= C_SEARCH;
                if (number == 4'd13) begin
                  state <= C_END;
                end
              end
            endcase
          end
        end

        default: begin
          if (chol_idle && settle == 2'd0) begin
            done <= 1'b1;
            state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // reach of the time table in symbols, floor(1016 / D) up to 63, by bisection in the six cycles
  // after start; a separation s is inside the table exactly when s <= reach
  assign reach_trial = reach | 6'(6'd32 >> reach_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_step <= 3'd6;
    end else if (state == C_IDLE && start) begin
      reach <= '0;
      reach_step <= '0;
    end else if (reach_step != 3'd6) begin
      if (14'(doppler_code) * 14'(reach_trial) <= 14'(TIME_REACH)) begin
        reach <= reach_trial;
      end
      reach_step <= reach_step + 3'd1;
    end
  end

  // pairs of burst positions, (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2); they settle a few
  // cycles after the reach, long before the first time target, because the inputs hold still
  assign pair_separation[0] = position[1] > position[0] ? position[1] - position[0] : position[0] - position[1];
  assign pair_separation[1] = position[2] > position[0] ? position[2] - position[0] : position[0] - position[2];
  assign pair_separation[2] = position[2] > position[1] ? position[2] - position[1] : position[1] - position[2];
  assign pair_separation[3] = position[3] > position[0] ? position[3] - position[0] : position[0] - position[3];
  assign pair_separation[4] = position[3] > position[1] ? position[3] - position[1] : position[1] - position[3];
  assign pair_separation[5] = position[3] > position[2] ? position[3] - position[2] : position[2] - position[3];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 6; n++) begin
      pair_inside[n] <= 6'(pair_separation[n]) <= reach;
    end
  end

  assign pair_row[0] = {pair_inside[3], pair_inside[1], pair_inside[0], 1'b1};
  assign pair_row[1] = {pair_inside[4], pair_inside[2], 1'b1, pair_inside[0]};
  assign pair_row[2] = {pair_inside[5], 1'b1, pair_inside[2], pair_inside[1]};
  assign pair_row[3] = {1'b1, pair_inside[5], pair_inside[4], pair_inside[3]};

  // time target search: row 0 tests the target's distance to each burst position against the
  // reach and ranks the positions nearest first (the lower position on a tie), row 1 keeps them
  // in that order, and row 2 compares the kept positions with those of the time matrix in the
  // solver
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      target_distance[i] = 7'(signed'({2'b00, target_start})) + 7'(signed'({1'b0, number})) - 7'(signed'({2'b00, position[i]}));
      target_span[i] = target_distance[i] < 0 ? 6'(-target_distance[i]) : 6'(target_distance[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank_next[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (target_span[j] < target_span[i] || (target_span[j] == target_span[i] && j < i)) begin
          rank_next[i] = rank_next[i] + 2'd1;
        end
      end
    end
  end

  // a position is kept when it is inside the table from the target and from every position
  // kept before it
  always_comb begin
    used_next = '0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == 2'(q)) begin
          used_next[i] = target_inside[i] && &(~used_next | pair_row[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == C_SEARCH && row == 4'd0) begin
      for (int i = 0; i < 4; i++) begin
        target_inside[i] <= target_span[i] <= reach;
      end
      rank <= rank_next;
    end
    if (state == C_SEARCH && row == 4'd1) begin
      used <= used_next;
    end
  end

  // a target needs a time matrix of its own unless it uses the positions of the one in the
  // solver, or none
  assign new_matrix = !matrix_ready || (used != matrix_used && used != '0);

  always_ff @(posedge clk) begin
    if (state == C_WAIT) begin
      anchor <= 7'(signed'({2'b00, target_start})) + 7'(signed'({1'b0, number}));
    end
  end

  always_ff @(posedge clk) begin
    if (state == C_IDLE && start) begin
      load <= load_next;
      delay_limited <= delay_code > DELAY_LIMIT ? DELAY_LIMIT : delay_code;
    end
  end

  // read pipeline
`ifdef TRS_C0
  // revision C0: the valid bits stay on the free clock, and the rest of each stage is gated by
  // hand behind a valid entry, with the reset in the enable
  logic [6:1] stage_load;
  logic [6:1] stage_clock;

  assign stage_load = {stage5.valid, stage4.valid, stage3.valid, stage2.valid, stage1.valid, issue.valid}
                      | {6{!rst_n}};

  for (genvar n = 1; n <= 6; n++) begin : g_stage_gate
    trs_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[n]),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[n])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
      stage5.valid <= 1'b0;
      stage6.valid <= 1'b0;
    end else begin
      stage1.valid <= issue.valid;
      stage2.valid <= stage1.valid;
      stage3.valid <= stage2.valid;
      stage4.valid <= stage3.valid;
      stage5.valid <= stage4.valid;
      stage6.valid <= stage5.valid && stage5.upper;
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    stage1[14:0] <= rst_n ? issue[14:0] : '0;
    stage1_distance <= distance;
  end

  always_ff @(posedge stage_clock[2]) begin
    stage2[14:0] <= rst_n ? stage1[14:0] : '0;
    fraction2 <= fraction;
  end

  always_ff @(posedge stage_clock[3]) begin
    stage3[14:0] <= rst_n ? stage2[14:0] : '0;
    fraction3 <= fraction2;
  end

  always_ff @(posedge stage_clock[4]) begin
    stage4[14:0] <= rst_n ? stage3[14:0] : '0;
    fraction4 <= fraction3;
  end

  always_ff @(posedge stage_clock[5]) begin
    stage5[14:0] <= rst_n ? stage4[14:0] : '0;
    fraction5 <= fraction4;
  end

  always_ff @(posedge stage_clock[6]) begin
    stage6[12:0] <= rst_n ? {stage5.matrix, stage5.diagonal, stage5.conjugate, stage5.zero, stage5.vec, stage5.row, stage5.col} : '0;
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage6 <= '0;
    end else begin
      stage1 <= issue;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6.valid <= stage5.valid && stage5.upper;
      stage6.matrix <= stage5.matrix;
      stage6.diagonal <= stage5.diagonal;
      stage6.conjugate <= stage5.conjugate;
      stage6.zero <= stage5.zero;
      stage6.vec <= stage5.vec;
      stage6.row <= stage5.row;
      stage6.col <= stage5.col;
    end
  end

  always_ff @(posedge clk) begin
    stage1_distance <= distance;
    fraction2 <= fraction;
    fraction3 <= fraction2;
    fraction4 <= fraction3;
    fraction5 <= fraction4;
  end
`endif

  // table position, in 1/16 of an entry for both tables
  assign magnitude = stage1_distance < 0 ? 6'(-stage1_distance) : 6'(stage1_distance);
  assign index = 14'(stage1.freq ? delay_limited : doppler_code) * 14'(magnitude);
  assign index_shifted = stage1.freq ? 11'(index[13:4]) : index[13:3];
  assign index_past = index_shifted >= 11'd127;
  assign entry_index = index_past ? 7'd127 : 7'(index_shifted);
  assign fraction = index_past ? 4'd0 : stage1.freq ? index[3:0] : {index[2:0], 1'b0};

  // the upper read is the next entry; at entry 127 the fraction is 0 and the second word is unused
  assign next_index = tbl_rd_addr[6:0] == 7'd127 ? 7'd127 : tbl_rd_addr[6:0] + 7'd1;

`ifdef TRS_C0
  always_ff @(posedge clk) begin
    if (stage1.valid) begin
      if (stage1.upper) begin
        tbl_rd_addr <= {tbl_rd_addr[7], next_index};
      end else begin
        tbl_rd_addr <= {stage1.freq, entry_index};
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (stage1.upper) begin
      tbl_rd_addr <= {tbl_rd_addr[7], next_index};
    end else begin
      tbl_rd_addr <= {stage1.freq, entry_index};
    end
  end
`endif

  assign tbl_rd_valid = stage2.valid;

  // table words
  assign word_re = stage5.freq ? tbl_rd_data[31:16] : tbl_rd_data[15:0];
  assign word_im = stage5.freq ? tbl_rd_data[15:0] : 16'd0;

  // interpolation, low * (16 - f) + high * f, rounded
  assign remainder = 5'd16 - 5'(fraction5);
  assign weighted_re = 22'(word_re) * 22'(signed'({1'b0, fraction5})) + 22'(low_re) * 22'(signed'({1'b0, remainder})) + 22'sd8;
  assign weighted_im = 22'(word_im) * 22'(signed'({1'b0, fraction5})) + 22'(low_im) * 22'(signed'({1'b0, remainder})) + 22'sd8;

  always_ff @(posedge clk) begin
    if (stage5.valid && !stage5.upper) begin
      low_re <= word_re;
      low_im <= word_im;
    end
    if (stage5.valid && stage5.upper) begin
      value_re <= weighted_re[19:4];
      value_im <= weighted_im[19:4];
    end
  end

  // Q1.15 with two more integer bits; Q2.20 adds five zero bits
  always_comb begin
    entry_re = 18'(value_re);
    entry_im = stage6.conjugate ? -18'(value_im) : 18'(value_im);
    if (stage6.zero) begin
      entry_re = '0;
      entry_im = '0;
    end
    if (stage6.diagonal) begin
      entry_re = 18'(value_re) + 18'(load);
      entry_im = '0;
    end
  end

  // one held entry serves both write ports
  assign mat_wr_data = {entry_re_held, 5'd0, entry_im_held[16], entry_im_held, 5'd0};
  assign rhs_wr_data = mat_wr_data;
  assign mat_wr_row = entry_row;
  assign rhs_wr_index = entry_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_wr_valid <= 1'b0;
      rhs_wr_valid <= 1'b0;
    end else begin
      mat_wr_valid <= stage6.valid && stage6.matrix;
      rhs_wr_valid <= stage6.valid && !stage6.matrix;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6.valid) begin
      entry_row <= stage6.row;
      mat_wr_col <= stage6.col;
      entry_re_held <= entry_re;
      entry_im_held <= 17'(entry_im);
      rhs_wr_vec <= stage6.vec;
    end
  end

endmodule
