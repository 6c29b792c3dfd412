module trs_acc
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fl_valid,
  output logic fl_ready,
  input  logic [5:0] fl_addr,
  input  logic [35:0] fl_re,
  input  logic [35:0] fl_im,
  input  logic fl_last,
  input  logic [1:0] fl_pos,
  input  logic pw_valid,
  output logic pw_ready,
  input  logic [2:0] pw_addr,
  input  logic [35:0] pw_data,
  input  logic pw_last,
  input  logic [1:0] pw_pos,
  output logic ev_symbol_flushed,
  output logic [1:0] ev_flushed_pos,
  input  logic fold_start,
  output logic fold_done,
  input  logic [8:0] alpha,
  input  logic history_restart,
  output logic history_valid,
  input  logic hist_rd_valid,
  input  logic [5:0] hist_rd_addr,
  output logic [63:0] hist_rd_data,
  output logic acc_ren,
  output logic [6:0] acc_raddr,
  input  logic [63:0] acc_rdata,
  output logic acc_wen,
  output logic [6:0] acc_waddr,
  output logic [63:0] acc_wdata,
  output logic [63:0] acc_wmask,
  output logic hist_ren,
  output logic [6:0] hist_raddr,
  input  logic [63:0] hist_rdata,
  output logic hist_wen,
  output logic [6:0] hist_waddr,
  output logic [63:0] hist_wdata,
  output logic [63:0] hist_wmask
);

  typedef struct packed {
    logic [5:0] addr;
    logic [63:0] value;
    logic last;
    logic [1:0] pos;
  } word_t;

  function automatic logic [31:0] rescale(logic [35:0] value);
    logic [36:0] sum;
    sum = {value[35], value} + 37'd8;
    return sum[35:4];
  endfunction

  // each stream holds the next burst's position-0 words from the end of its own
  // position-3 symbol until fold_done, so the other stream can still finish the burst
  logic fl_hold;
  logic pw_hold;
  logic fl_space;
  logic pw_space;

  assign fl_ready = fl_space && !(fl_hold && (fl_pos == 2'd0));
  assign pw_ready = pw_space && !(pw_hold && (pw_pos == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_hold <= 1'b0;
      pw_hold <= 1'b0;
    end else begin
      if (fl_valid && fl_ready && fl_last && (fl_pos == 2'd3)) begin
        fl_hold <= 1'b1;
      end else if (fold_done) begin
        fl_hold <= 1'b0;
      end
      if (pw_valid && pw_ready && pw_last && (pw_pos == 2'd3)) begin
        pw_hold <= 1'b1;
      end else if (fold_done) begin
        pw_hold <= 1'b0;
      end
    end
  end

  // input buffers, two words each
  word_t fl_word;
  word_t pw_word;
  word_t fl_head;
  word_t pw_head;
  logic fl_take;
  logic pw_take;
  logic fl_present;
  logic pw_present;

  assign fl_word = '{addr: fl_addr, value: {rescale(fl_re), rescale(fl_im)}, last: fl_last, pos: fl_pos};
  assign pw_word = '{addr: 6'(WORD_RE_POWER) + {3'd0, pw_addr}, value: {rescale(pw_data), 32'd0}, last: pw_last, pos: pw_pos};

  trs_acc_buffer #(
    .WIDTH ($bits(word_t))
  ) u_fl_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fl_valid && fl_ready),
    .in_word   (fl_word),
    .space     (fl_space),
    .present   (fl_present),
    .head      (fl_head),
    .take      (fl_take)
  );

  trs_acc_buffer #(
    .WIDTH ($bits(word_t))
  ) u_pw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pw_valid && pw_ready),
    .in_word   (pw_word),
    .space     (pw_space),
    .present   (pw_present),
    .head      (pw_head),
    .take      (pw_take)
  );

  // read-modify-write pipeline
  // a word waits while an earlier write to its address is still in flight
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  word_t s1_word;
  word_t s2_word;
  word_t s3_word;
  logic s1_power;
  logic s2_power;
  logic s3_power;
  logic s4_power;
  logic s4_last;
  logic [1:0] s4_pos;
  logic fl_hazard;
  logic pw_hazard;
  logic fl_eligible;
  logic pw_eligible;
  logic fl_ahead;
  logic pw_ahead;
  logic prefer_power;
  logic issue;
  logic issue_power;
  word_t issue_word;
  logic fold_owns_port;

  function automatic logic clash(logic [5:0] addr, logic valid1, logic [5:0] addr1, logic valid2, logic [5:0] addr2, logic valid3, logic [5:0] addr3);
    return (valid1 && (addr1 == addr)) || (valid2 && (addr2 == addr)) || (valid3 && (addr3 == addr));
  endfunction

  assign fl_hazard = clash(fl_head.addr, s1_valid, s1_word.addr, s2_valid, s2_word.addr, s3_valid, s3_word.addr);
  assign pw_hazard = clash(pw_head.addr, s1_valid, s1_word.addr, s2_valid, s2_word.addr, s3_valid, s3_word.addr);
  assign fl_eligible = fl_present && !fl_hazard && !fl_ahead && !fold_owns_port;
  assign pw_eligible = pw_present && !pw_hazard && !pw_ahead && !fold_owns_port;
  assign issue_power = pw_eligible && (prefer_power || !fl_eligible);
  assign issue = fl_eligible || pw_eligible;
  assign issue_word = issue_power ? pw_head : fl_head;
  assign fl_take = issue && !issue_power;
  assign pw_take = issue && issue_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_power <= 1'b0;
    end else if (issue) begin
      prefer_power <= !issue_power;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_word <= issue_word;
    s1_power <= issue_power;
    s2_word <= s1_word;
    s2_power <= s1_power;
    s3_word <= s2_word;
    s3_power <= s2_power;
    s4_power <= s3_power;
    s4_last <= s3_word.last;
    s4_pos <= s3_word.pos;
  end

  // accumulator RAM ports, shared with the fold
  logic fold_read;
  logic [5:0] fold_word;
  logic [63:0] acc_data;
  logic [63:0] old_value;
  logic [31:0] sum_high;
  logic [31:0] sum_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ren <= 1'b0;
    end else begin
      acc_ren <= (issue && (issue_word.pos != 2'd0)) || fold_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      acc_raddr <= {1'b0, issue_word.addr};
    end else if (fold_read) begin
      acc_raddr <= {1'b0, fold_word};
    end
  end

  always_ff @(posedge clk) begin
    acc_data <= acc_rdata;
  end

  assign old_value = (s3_word.pos == 2'd0) ? 64'd0 : acc_data;
  assign sum_high = old_value[63:32] + s3_word.value[63:32];
  assign sum_low = old_value[31:0] + s3_word.value[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_wen <= 1'b0;
    end else begin
      acc_wen <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      acc_waddr <= {1'b0, s3_word.addr};
      acc_wdata <= {sum_high, sum_low};
    end
  end

  // masks are tied high: every write covers the whole word
  assign acc_wmask = '1;
  assign hist_wmask = '1;

  // symbol complete once its last lane word and its last power word are written
  // a stream three symbols ahead of the other waits, so the counts cannot wrap
  logic [2:0] lanes_done;
  logic [2:0] powers_done;
  logic [3:0][1:0] done_pos;
  logic [1:0] done_write;
  logic [1:0] done_read;
  logic lanes_in;
  logic powers_in;
  logic both_in;

  assign lanes_in = s4_valid && s4_last && !s4_power;
  assign powers_in = s4_valid && s4_last && s4_power;
  assign both_in = (lanes_done != 3'd0) && (powers_done != 3'd0);
  assign fl_ahead = lanes_done >= 3'd3;
  assign pw_ahead = powers_done >= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_done <= '0;
      powers_done <= '0;
      done_write <= '0;
      done_read <= '0;
      ev_symbol_flushed <= 1'b0;
      ev_flushed_pos <= '0;
    end else begin
      lanes_done <= lanes_done + {2'd0, lanes_in} - {2'd0, both_in};
      powers_done <= powers_done + {2'd0, powers_in} - {2'd0, both_in};
      ev_symbol_flushed <= both_in;
      if (lanes_in) begin
        done_write <= done_write + 2'd1;
      end
      if (both_in) begin
        done_read <= done_read + 2'd1;
        ev_flushed_pos <= done_pos[done_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lanes_in) begin
      done_pos[done_write] <= s4_pos;
    end
  end

  // fold
  typedef enum logic [1:0] {
    FOLD_IDLE,
    FOLD_WAIT,
    FOLD_RUN,
    FOLD_DRAIN
  } fold_state_t;

  fold_state_t fold_state;
  logic fold_first;
  logic [8:0] fold_alpha;
  logic restart_seen;
  logic fold_issue;
  logic pipeline_empty;

  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;
  assign fold_owns_port = fold_state != FOLD_IDLE;
  assign fold_issue = (fold_state == FOLD_RUN) && !hist_rd_valid;
  assign fold_read = fold_issue;

  logic f1_valid;
  logic f2_valid;
  logic f3_valid;
  logic f4_valid;
  logic f5_valid;
  logic [5:0] f1_word;
  logic [5:0] f2_word;
  logic [5:0] f3_word;
  logic [5:0] f4_word;
  logic [5:0] f5_word;
  logic f5_last;
  logic [63:0] fold_sum;
  logic [63:0] fold_history;
  logic signed [32:0] diff_high;
  logic signed [32:0] diff_low;
  logic [63:0] base3;
  logic [63:0] base4;
  logic signed [41:0] prod_high;
  logic signed [41:0] prod_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_state <= FOLD_IDLE;
      fold_word <= '0;
      fold_first <= 1'b0;
      fold_alpha <= '0;
    end else begin
      case (fold_state)
        FOLD_IDLE: begin
          if (fold_start) begin
            fold_state <= FOLD_WAIT;
            fold_first <= !history_valid || history_restart;
            fold_alpha <= alpha;
          end
        end
        FOLD_WAIT: begin
          if (pipeline_empty) begin
            fold_state <= FOLD_RUN;
            fold_word <= '0;
          end
        end
        FOLD_RUN: begin
          if (fold_issue) begin
            fold_word <= fold_word + 6'd1;
            if (fold_word == 6'(ACC_WORDS - 1)) begin
              fold_state <= FOLD_DRAIN;
            end
          end
        end
        FOLD_DRAIN: begin
          if (fold_done) begin
            fold_state <= FOLD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f1_valid <= fold_issue;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_word <= fold_word;
    f2_word <= f1_word;
    f3_word <= f2_word;
    f4_word <= f3_word;
    f5_word <= f4_word;
    f5_last <= f4_word == 6'(ACC_WORDS - 1);
  end

  // history RAM reads: the spread estimator's requests go first
  logic spread_1;
  logic spread_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ren <= 1'b0;
      spread_1 <= 1'b0;
      spread_2 <= 1'b0;
    end else begin
      hist_ren <= hist_rd_valid || fold_issue;
      spread_1 <= hist_rd_valid;
      spread_2 <= spread_1;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_rd_valid) begin
      hist_raddr <= {1'b0, hist_rd_addr};
    end else if (fold_issue) begin
      hist_raddr <= {1'b0, fold_word};
    end
  end

  always_ff @(posedge clk) begin
    if (spread_2) begin
      hist_rd_data <= hist_rdata;
    end
  end

  // fold arithmetic: h + ((ALPHA * (s - h) + 128) >>> 8) per 32-bit part
  always_ff @(posedge clk) begin
    if (f2_valid) begin
      fold_sum <= acc_rdata;
      fold_history <= hist_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      diff_high <= fold_first ? 33'sd0 : $signed({fold_sum[63], fold_sum[63:32]}) - $signed({fold_history[63], fold_history[63:32]});
      diff_low <= fold_first ? 33'sd0 : $signed({fold_sum[31], fold_sum[31:0]}) - $signed({fold_history[31], fold_history[31:0]});
      base3 <= fold_first ? fold_sum : fold_history;
    end
  end

  always_ff @(posedge clk) begin
    if (f4_valid) begin
      prod_high <= diff_high * $signed({1'b0, fold_alpha});
      prod_low <= diff_low * $signed({1'b0, fold_alpha});
      base4 <= base3;
    end
  end

  // adding 128 before the shift is the carry-in of bit 7
  logic [31:0] new_high;
  logic [31:0] new_low;

  assign new_high = base4[63:32] + prod_high[39:8] + {31'd0, prod_high[7]};
  assign new_low = base4[31:0] + prod_low[39:8] + {31'd0, prod_low[7]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_wen <= 1'b0;
    end else begin
      hist_wen <= f5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f5_valid) begin
      hist_waddr <= {1'b0, f5_word};
      hist_wdata <= {new_high, new_low};
    end
  end

  // the last history write lands at the end of the fold_done cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_done <= 1'b0;
    end else begin
      fold_done <= f5_valid && f5_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      restart_seen <= 1'b0;
    end else if (history_restart) begin
      history_valid <= 1'b0;
      restart_seen <= fold_owns_port;
    end else if (fold_done) begin
      history_valid <= !restart_seen;
      restart_seen <= 1'b0;
    end
  end

endmodule
