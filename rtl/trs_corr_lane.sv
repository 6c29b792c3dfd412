module trs_corr_lane
  import trs_pkg::*;
#(
  parameter int SLOTS = 1,
  parameter logic [SLOTS*6-1:0] CODES = '0
)(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
`ifdef TRS_C0
  input  logic test_enable,
`endif
  input  logic start,
  input  logic [3:0] num_lags,
  input  logic [3:1] time_enable,
  input  logic [1:0] position,
  input  logic [9:0] re_count,
  input  logic [8:0] rb_count,
  input  logic [15:0][95:0] window,
  input  logic [3:0][95:0] rb_current,
  input  logic [3:0][2:0][95:0] rb_stored,
  output logic [9:0] re_index,
  output logic [8:0] rb_index,
  output logic busy,
  output logic accumulating,
  output logic [SLOTS-1:0][71:0] sums
);

  // slot code: {time, lag or distance minus 1, antenna}
  function automatic logic slot_time(int slot);
    return CODES[6*slot+5];
  endfunction

  function automatic logic [3:0] slot_step(int slot);
    return {1'b0, CODES[6*slot+2 +: 3]} + 4'd1;
  endfunction

  function automatic logic [1:0] slot_antenna(int slot);
    return CODES[6*slot +: 2];
  endfunction

  function automatic logic [11:0] field_i(logic [95:0] word, logic [1:0] antenna);
    return word[24*antenna+12 +: 12];
  endfunction

  function automatic logic [11:0] field_q(logic [95:0] word, logic [1:0] antenna);
    return word[24*antenna +: 12];
  endfunction

  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  // issue state
  logic running;
  logic [1:0] rb_phase;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] lowest;
  logic [SLOTS-1:0] rest;
  logic [SLOTS-1:0] next_mask;
  logic [SLOTS-1:0] time_slots;
  logic [1:0] next_phase;
  logic have_re;
  logic have_rb;
  logic lowest_time;
  logic issue;
  logic advance;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [3:0] issue_step;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      time_slots[s] = slot_time(s);
    end
  end

  assign next_phase = (rb_phase == 2'd2) ? 2'd0 : rb_phase + 2'd1;

  // ops of the next RE: lag k needs n + 1 >= k, distance ops only on an RB's last RE
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_time(s)) begin
        next_mask[s] = (next_phase == 2'd2) && time_enable[slot_step(s)];
      end else begin
        next_mask[s] = (slot_step(s) <= num_lags) && ({6'd0, slot_step(s)} <= re_index + 10'd1);
      end
    end
  end

  assign lowest = pending & (~pending + 1'b1);
  assign rest = pending & ~lowest;
  assign lowest_time = |(lowest & time_slots);
  assign have_re = running && (re_index < re_count);
  assign have_rb = rb_index < rb_count;
  assign issue = have_re && (|pending) && (!lowest_time || have_rb);
  assign advance = have_re && ((pending == '0) || (issue && (rest == '0)));

  always_comb begin
    issue_slot = '0;
    issue_step = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (lowest[s]) begin
        issue_slot = issue_slot | SLOT_BITS'(s);
        issue_step = issue_step | slot_step(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      re_index <= '0;
      rb_index <= '0;
      rb_phase <= '0;
      pending <= '0;
    end else if (start) begin
      running <= 1'b1;
    end else if (advance) begin
      re_index <= re_index + 10'd1;
      rb_phase <= next_phase;
      pending <= next_mask;
      if (rb_phase == 2'd2) begin
        rb_index <= rb_index + 9'd1;
      end
    end else if (issue) begin
      pending <= rest;
    end
  end

  // operand select
  logic op_valid;
  logic [SLOT_BITS-1:0] op_slot;
  logic [3:0] op_entry;
  logic [3:0] op_back_entry;
  logic [1:0] op_rb_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_slot <= issue_slot;
      op_entry <= re_index[3:0];
      op_back_entry <= re_index[3:0] - issue_step;
      op_rb_entry <= rb_index[1:0];
    end
  end

  logic op_time;
  logic [1:0] op_antenna;
  logic [1:0] op_stored;
  logic [95:0] x_word;
  logic [95:0] y_word;

  always_comb begin
    op_time = 1'b0;
    op_antenna = '0;
    op_stored = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (op_slot == SLOT_BITS'(s)) begin
        op_time = slot_time(s);
        op_antenna = slot_antenna(s);
        op_stored = position - slot_step(s)[1:0];
      end
    end
  end

  always_comb begin
    if (op_time) begin
      x_word = rb_current[op_rb_entry];
      y_word = rb_stored[op_rb_entry][op_stored];
    end else begin
      x_word = window[op_entry];
      y_word = window[op_back_entry];
    end
  end

  logic s1_valid;
  logic [SLOT_BITS-1:0] s1_slot;
  logic signed [11:0] xi;
  logic signed [11:0] xq;
  logic signed [11:0] yi;
  logic signed [11:0] yq;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      s1_slot <= op_slot;
      xi <= field_i(x_word, op_antenna);
      xq <= field_q(x_word, op_antenna);
      yi <= field_i(y_word, op_antenna);
      yq <= field_q(y_word, op_antenna);
    end
  end

  // multiply, first stage: each 12 x 12 product as two 12 x 6 halves of y
  logic s2_valid;
  logic [SLOT_BITS-1:0] s2_slot;
  logic signed [17:0] ii_high;
  logic signed [17:0] ii_low;
  logic signed [17:0] qq_high;
  logic signed [17:0] qq_low;
  logic signed [17:0] qi_high;
  logic signed [17:0] qi_low;
  logic signed [17:0] iq_high;
  logic signed [17:0] iq_low;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_slot <= s1_slot;
      ii_high <= xi * $signed(yi[11:6]);
      ii_low <= xi * $signed({1'b0, yi[5:0]});
      qq_high <= xq * $signed(yq[11:6]);
      qq_low <= xq * $signed({1'b0, yq[5:0]});
      qi_high <= xq * $signed(yi[11:6]);
      qi_low <= xq * $signed({1'b0, yi[5:0]});
      iq_high <= xi * $signed(yq[11:6]);
      iq_low <= xi * $signed({1'b0, yq[5:0]});
    end
  end

  // multiply, second stage: x * conj(y)
  logic s3_valid;
  logic [SLOT_BITS-1:0] s3_slot;
  logic signed [24:0] prod_re;
  logic signed [24:0] prod_im;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_slot <= s2_slot;
      prod_re <= ((25'(ii_high) + 25'(qq_high)) <<< 6) + 25'(ii_low) + 25'(qq_low);
      prod_im <= ((25'(qi_high) - 25'(iq_high)) <<< 6) + 25'(qi_low) - 25'(iq_low);
    end
  end

  // accumulate
  logic signed [35:0] acc_re [SLOTS];
  logic signed [35:0] acc_im [SLOTS];
  logic signed [35:0] old_re;
  logic signed [35:0] old_im;

  always_comb begin
    old_re = '0;
    old_im = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s3_slot == SLOT_BITS'(s)) begin
        old_re = acc_re[s];
        old_im = acc_im[s];
      end
    end
  end

`ifdef TRS_C0
  // revision C0: each slot's accumulator is written in under 1 % of the cycles, so its clock is
  // gated by its write enable, which covers the clear; one gate for each half of each rail
  logic acc_zero;
  logic [SLOTS-1:0] acc_write;
  logic [SLOTS-1:0][3:0] acc_clock;
  logic [SLOTS-1:0][35:0] acc_re_q;
  logic [SLOTS-1:0][35:0] acc_im_q;
  logic signed [35:0] new_re;
  logic signed [35:0] new_im;

  assign acc_zero = !rst_n || clear;
  assign new_re = acc_zero ? '0 : old_re + 36'(prod_re);
  assign new_im = acc_zero ? '0 : old_im + 36'(prod_im);

  for (genvar s = 0; s < SLOTS; s++) begin : g_acc
    assign acc_write[s] = acc_zero || (s3_valid && (s3_slot == SLOT_BITS'(s)));

    for (genvar q = 0; q < 4; q++) begin : g_gate
      trs_clock_gate u_gate (
        .clk         (clk),
        .enable      (acc_write[s]),
        .test_enable (test_enable),
        .gated_clk   (acc_clock[s][q])
      );
    end

    always_ff @(posedge acc_clock[s][0]) acc_re_q[s][17:0] <= new_re[17:0];
    always_ff @(posedge acc_clock[s][1]) acc_re_q[s][35:18] <= new_re[35:18];
    always_ff @(posedge acc_clock[s][2]) acc_im_q[s][17:0] <= new_im[17:0];
    always_ff @(posedge acc_clock[s][3]) acc_im_q[s][35:18] <= new_im[35:18];

    assign acc_re[s] = acc_re_q[s];
    assign acc_im[s] = acc_im_q[s];
  end
`else
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || clear) begin
        acc_re[s] <= '0;
        acc_im[s] <= '0;
      end else if (s3_valid && (s3_slot == SLOT_BITS'(s))) begin
        acc_re[s] <= old_re + 36'(prod_re);
        acc_im[s] <= old_im + 36'(prod_im);
      end
    end
  end
`endif

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sums[s] = {acc_re[s], acc_im[s]};
    end
  end

  assign busy = op_valid || s1_valid || s2_valid;
  assign accumulating = s3_valid;

endmodule
