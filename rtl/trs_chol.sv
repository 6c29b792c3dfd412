module trs_chol
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic mat_wr_valid,
  input  logic [3:0] mat_wr_row,
  input  logic [3:0] mat_wr_col,
  input  logic [45:0] mat_wr_data,
  input  logic mat_go,
  input  logic mat_size,
  input  logic rhs_wr_valid,
  input  logic rhs_wr_vec,
  input  logic [3:0] rhs_wr_index,
  input  logic [45:0] rhs_wr_data,
  input  logic rhs_go,
  input  logic rhs_go_vec,
  input  logic [6:0] rhs_go_tap,
  output logic [1:0] rhs_free,
  output logic chol_idle,
  output logic clamp_event,
  output logic cw_valid,
  output logic [5:0] cw_addr,
  output logic [63:0] cw_data,
  output logic [1:0] mtx_ren,
  output logic [9:0] mtx_raddr,
  input  logic [91:0] mtx_rdata,
  output logic [1:0] mtx_wen,
  output logic [9:0] mtx_waddr,
  output logic [91:0] mtx_wdata,
  output logic [91:0] mtx_wmask
);

  localparam logic [1:0] KIND_PIVOT = 2'd0;
  localparam logic [1:0] KIND_FACTOR = 2'd1;
  localparam logic [1:0] KIND_BACK = 2'd3;

  localparam logic [1:0] B_RAM = 2'd0;
  localparam logic [1:0] B_ROW = 2'd1;

  localparam logic signed [22:0] MINUS_ONE = -23'sd1048576;

  // issue
  logic       slot_valid;
  logic       slot_mem;
  logic       slot_a_const;
  logic [1:0] slot_b_src;
  logic [3:0] slot_b_index;
  logic       slot_b_vec;
  logic       slot_conj_a;
  logic       slot_conj_b;
  logic       slot_row_load;
  logic       slot_r_capture;
  logic       slot_last;
  logic [1:0] slot_kind;
  logic [3:0] slot_row;
  logic [3:0] slot_col;
  logic       slot_vec;
  logic       send_valid;
  logic       send_vec;
  logic [2:0] send_word;
  logic [5:0] send_addr;
  logic [3:0] last_index;
  logic       entry_write;
  logic       solved;
  logic       pop_factor;
  logic       pop_vector;
  logic       pop_vec;
  logic       recip_done;
  logic [23:0] recip_mantissa;
  logic [2:0] recip_exponent;
  logic [3:0] recip_column;
  logic       out_valid;
  logic [22:0] out_re;
  logic [22:0] out_im;
  logic [1:0] out_kind;
  logic       out_vec;
  logic [3:0] out_row;
  logic [3:0] out_col;

  trs_chol_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .mat_go         (mat_go),
    .mat_size       (mat_size),
    .rhs_wr_valid   (rhs_wr_valid),
    .rhs_wr_vec     (rhs_wr_vec),
    .rhs_go         (rhs_go),
    .rhs_go_vec     (rhs_go_vec),
    .rhs_go_tap     (rhs_go_tap),
    .rhs_free       (rhs_free),
    .chol_idle      (chol_idle),
    .sending        (cw_valid),
    .entry_written  (entry_write),
    .entry_row      (out_row),
    .entry_col      (out_col),
    .pop_factor     (pop_factor),
    .pop_vector     (pop_vector),
    .pop_vec        (pop_vec),
    .recip_done     (recip_done),
    .recip_column   (recip_column),
    .solved         (solved),
    .solved_vec     (out_vec),
    .slot_valid     (slot_valid),
    .slot_mem       (slot_mem),
    .slot_a_const   (slot_a_const),
    .slot_b_src     (slot_b_src),
    .slot_b_index   (slot_b_index),
    .slot_b_vec     (slot_b_vec),
    .slot_conj_a    (slot_conj_a),
    .slot_conj_b    (slot_conj_b),
    .slot_row_load  (slot_row_load),
    .slot_r_capture (slot_r_capture),
    .slot_last      (slot_last),
    .slot_kind      (slot_kind),
    .slot_row       (slot_row),
    .slot_col       (slot_col),
    .slot_vec       (slot_vec),
    .mtx_ren        (mtx_ren),
    .mtx_raddr      (mtx_raddr),
    .send_valid     (send_valid),
    .send_vec       (send_vec),
    .send_word      (send_word),
    .send_addr      (send_addr),
    .last_index     (last_index)
  );

  // fetch stage, read data on the port
  logic       fetch_valid;
  logic       fetch_mem;
  logic       fetch_a_const;
  logic [1:0] fetch_b_src;
  logic [3:0] fetch_b_index;
  logic       fetch_b_vec;
  logic       fetch_conj_a;
  logic       fetch_conj_b;
  logic       fetch_row_load;
  logic       fetch_r_capture;
  logic       fetch_last;
  logic [1:0] fetch_kind;
  logic [3:0] fetch_row;
  logic [3:0] fetch_col;
  logic       fetch_vec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      fetch_mem <= slot_mem;
      fetch_a_const <= slot_a_const;
      fetch_b_src <= slot_b_src;
      fetch_b_index <= slot_b_index;
      fetch_b_vec <= slot_b_vec;
      fetch_conj_a <= slot_conj_a;
      fetch_conj_b <= slot_conj_b;
      fetch_row_load <= slot_row_load;
      fetch_r_capture <= slot_r_capture;
      fetch_last <= slot_last;
      fetch_kind <= slot_kind;
      fetch_row <= slot_row;
      fetch_col <= slot_col;
      fetch_vec <= slot_vec;
    end
  end

  logic [45:0] read_data;
  logic [22:0] read_re;
  logic [22:0] read_im;

  assign read_data = fetch_mem ? mtx_rdata[91:46] : mtx_rdata[45:0];
  assign read_re = read_data[45:23];
  assign read_im = read_data[22:0];

  // row register and vectors
  logic [22:0] row_re [9];
  logic [22:0] row_im [9];
  logic [22:0] vec_re [2][10];
  logic [22:0] vec_im [2][10];
  logic        solution_write;

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_row_load) begin
      row_re[fetch_b_index] <= read_re;
      row_im[fetch_b_index] <= read_im;
    end
  end

  assign solution_write = out_valid && out_kind != KIND_FACTOR;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 10; k++) begin
        if (rhs_wr_valid && rhs_wr_vec == 1'(v) && rhs_wr_index == 4'(k)) begin
          vec_re[v][k] <= rhs_wr_data[45:23];
          vec_im[v][k] <= rhs_wr_data[22:0];
        end else if (solution_write && out_vec == 1'(v) && out_row == 4'(k)) begin
          vec_re[v][k] <= out_re;
          vec_im[v][k] <= out_im;
        end
      end
    end
  end

  // operands, registered before the multiply
  logic signed [22:0] operand_a_re;
  logic signed [22:0] operand_a_im;
  logic signed [22:0] operand_b_re;
  logic signed [22:0] operand_b_im;
  logic               operand_conj_a;
  logic               operand_conj_b;

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      operand_a_re <= fetch_a_const ? MINUS_ONE : read_re;
      operand_a_im <= fetch_a_const ? 23'sd0 : read_im;
      operand_conj_a <= fetch_conj_a;
      operand_conj_b <= fetch_conj_b;
      case (fetch_b_src)
        B_RAM: begin
          operand_b_re <= read_re;
          operand_b_im <= read_im;
        end
        B_ROW: begin
          operand_b_re <= row_re[fetch_b_index];
          operand_b_im <= row_im[fetch_b_index];
        end
        default: begin
          operand_b_re <= vec_re[fetch_b_vec][fetch_b_index];
          operand_b_im <= vec_im[fetch_b_vec][fetch_b_index];
        end
      endcase
    end
  end

  // job tag through the multiply
  logic       multiply_valid [2];
  logic       multiply_last [2];
  logic [1:0] multiply_kind [2];
  logic [3:0] multiply_row [2];
  logic [3:0] multiply_col [2];
  logic       multiply_vec [2];
  logic [23:0] multiply_mantissa [2];
  logic [2:0] multiply_exponent [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid[0] <= 1'b0;
      multiply_valid[1] <= 1'b0;
    end else begin
      multiply_valid[0] <= fetch_valid;
      multiply_valid[1] <= multiply_valid[0];
    end
  end

`ifdef TRS_C0
  // revision C0: every stage of the job tag loads only behind a valid job, so it is clock gated
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      multiply_last[0] <= fetch_last;
      multiply_kind[0] <= fetch_kind;
      multiply_row[0] <= fetch_row;
      multiply_col[0] <= fetch_col;
      multiply_vec[0] <= fetch_vec;
    end
    if (multiply_valid[0]) begin
      multiply_last[1] <= multiply_last[0];
      multiply_kind[1] <= multiply_kind[0];
      multiply_row[1] <= multiply_row[0];
      multiply_col[1] <= multiply_col[0];
      multiply_vec[1] <= multiply_vec[0];
      multiply_mantissa[1] <= multiply_mantissa[0];
      multiply_exponent[1] <= multiply_exponent[0];
    end
  end
`else
  always_ff @(posedge clk) begin
    multiply_last[0] <= fetch_last;
    multiply_kind[0] <= fetch_kind;
    multiply_row[0] <= fetch_row;
    multiply_col[0] <= fetch_col;
    multiply_vec[0] <= fetch_vec;
    multiply_last[1] <= multiply_last[0];
    multiply_kind[1] <= multiply_kind[0];
    multiply_row[1] <= multiply_row[0];
    multiply_col[1] <= multiply_col[0];
    multiply_vec[1] <= multiply_vec[0];
    multiply_mantissa[1] <= multiply_mantissa[0];
    multiply_exponent[1] <= multiply_exponent[0];
  end
`endif

  // the diagonal word read beside a vector entry travels with its job
  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_r_capture) begin
      multiply_mantissa[0] <= read_data[45:22];
      multiply_exponent[0] <= read_data[2:0];
    end
  end

  logic signed [47:0] product_re;
  logic signed [47:0] product_im;

  trs_chol_cmul u_cmul (
    .clk    (clk),
`ifdef TRS_C0
    .parts_enable   (multiply_valid[0]),
    .product_enable (multiply_valid[1]),
`endif
    .a_re   (operand_a_re),
    .a_im   (operand_a_im),
    .b_re   (operand_b_re),
    .b_im   (operand_b_im),
    .conj_a (operand_conj_a),
    .conj_b (operand_conj_b),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // add stage
  logic       add_valid;
  logic       add_last;
  logic [1:0] add_kind;
  logic [3:0] add_row;
  logic [3:0] add_col;
  logic       add_vec;
  logic [23:0] add_mantissa;
  logic [2:0] add_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= multiply_valid[1];
    end
  end

`ifdef TRS_C0
  always_ff @(posedge clk) begin
    if (multiply_valid[1]) begin
      add_last <= multiply_last[1];
      add_kind <= multiply_kind[1];
      add_row <= multiply_row[1];
      add_col <= multiply_col[1];
      add_vec <= multiply_vec[1];
      add_mantissa <= multiply_mantissa[1];
      add_exponent <= multiply_exponent[1];
    end
  end
`else
  always_ff @(posedge clk) begin
    add_last <= multiply_last[1];
    add_kind <= multiply_kind[1];
    add_row <= multiply_row[1];
    add_col <= multiply_col[1];
    add_vec <= multiply_vec[1];
    add_mantissa <= multiply_mantissa[1];
    add_exponent <= multiply_exponent[1];
  end
`endif

  // accumulator: a plain adder loop, held by clock gates instead of a multiplexer
  logic        acc_enable;
  logic [3:0]  acc_clock;
  logic [47:0] acc_re;
  logic [47:0] acc_im;
  logic [47:0] sum_re;
  logic [47:0] sum_im;
  logic [23:0] acc_re_low;
  logic [23:0] acc_re_high;
  logic [23:0] acc_im_low;
  logic [23:0] acc_im_high;

  assign acc_enable = add_valid || !rst_n;

  trs_clock_gate u_acc_gate_re_low (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_enable),
    .gated_clk   (acc_clock[0])
  );

  trs_clock_gate u_acc_gate_re_high (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_enable),
    .gated_clk   (acc_clock[1])
  );

  trs_clock_gate u_acc_gate_im_low (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_enable),
    .gated_clk   (acc_clock[2])
  );

  trs_clock_gate u_acc_gate_im_high (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_enable),
    .gated_clk   (acc_clock[3])
  );

  assign acc_re = {acc_re_high, acc_re_low};
  assign acc_im = {acc_im_high, acc_im_low};
  assign sum_re = acc_re + product_re;
  assign sum_im = acc_im + product_im;

  always_ff @(posedge acc_clock[0]) begin
    if (!rst_n) begin
      acc_re_low <= '0;
    end else begin
      acc_re_low <= sum_re[23:0];
    end
  end

  always_ff @(posedge acc_clock[1]) begin
    if (!rst_n) begin
      acc_re_high <= '0;
    end else begin
      acc_re_high <= sum_re[47:24];
    end
  end

  always_ff @(posedge acc_clock[2]) begin
    if (!rst_n) begin
      acc_im_low <= '0;
    end else begin
      acc_im_low <= sum_im[23:0];
    end
  end

  always_ff @(posedge acc_clock[3]) begin
    if (!rst_n) begin
      acc_im_high <= '0;
    end else begin
      acc_im_high <= sum_im[47:24];
    end
  end

  // result stage: the job's sum is the accumulator's change over the job
  logic       result_valid;
  logic       result_last;
  logic [1:0] result_kind;
  logic [3:0] result_row;
  logic [3:0] result_col;
  logic       result_vec;
  logic [23:0] result_mantissa;
  logic [2:0] result_exponent;
  logic [47:0] snap_re;
  logic [47:0] snap_im;
  logic [47:0] difference_re;
  logic [47:0] difference_im;
  logic [22:0] numerator_re;
  logic [22:0] numerator_im;
  logic       job_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= add_valid;
    end
  end

`ifdef TRS_C0
  always_ff @(posedge clk) begin
    if (add_valid) begin
      result_last <= add_last;
      result_kind <= add_kind;
      result_row <= add_row;
      result_col <= add_col;
      result_vec <= add_vec;
      result_mantissa <= add_mantissa;
      result_exponent <= add_exponent;
    end
  end
`else
  always_ff @(posedge clk) begin
    result_last <= add_last;
    result_kind <= add_kind;
    result_row <= add_row;
    result_col <= add_col;
    result_vec <= add_vec;
    result_mantissa <= add_mantissa;
    result_exponent <= add_exponent;
  end
`endif

  assign job_end = result_valid && result_last;

`ifdef TRS_C0
  // revision C0: gated by hand with the reset in the enable, because synthesis gates no
  // register whose synchronous reset comes before its enable
  logic       snap_enable;
  logic [3:0] snap_clock;

  assign snap_enable = job_end || !rst_n;

  for (genvar q = 0; q < 4; q++) begin : g_snap_gate
    trs_clock_gate u_gate (
      .clk         (clk),
      .enable      (snap_enable),
      .test_enable (test_enable),
      .gated_clk   (snap_clock[q])
    );
  end

  always_ff @(posedge snap_clock[0]) snap_re[23:0] <= rst_n ? acc_re[23:0] : '0;
  always_ff @(posedge snap_clock[1]) snap_re[47:24] <= rst_n ? acc_re[47:24] : '0;
  always_ff @(posedge snap_clock[2]) snap_im[23:0] <= rst_n ? acc_im[23:0] : '0;
  always_ff @(posedge snap_clock[3]) snap_im[47:24] <= rst_n ? acc_im[47:24] : '0;
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_re <= '0;
      snap_im <= '0;
    end else if (job_end) begin
      snap_re <= acc_re;
      snap_im <= acc_im;
    end
  end
`endif

  assign difference_re = snap_re - acc_re + 48'd524288;
  assign difference_im = snap_im - acc_im + 48'd524288;

  trs_chol_saturate #(.IN_BITS(28)) u_numerator_re (
    .value     (difference_re[47:20]),
    .saturated (numerator_re)
  );

  trs_chol_saturate #(.IN_BITS(28)) u_numerator_im (
    .value     (difference_im[47:20]),
    .saturated (numerator_im)
  );

  // reciprocal square root of each pivot
  logic recip_valid;

  trs_chol_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (mat_go),
    .start     (job_end && result_kind == KIND_PIVOT),
    .pivot     (difference_re[47:20]),
    .column_in (result_col),
    .clamp     (clamp_event),
    .done      (recip_done),
    .ready     (recip_valid),
    .mantissa  (recip_mantissa),
    .exponent  (recip_exponent),
    .column    (recip_column)
  );

  // numerator queue and scaling
  trs_chol_scale u_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (job_end && result_kind != KIND_PIVOT),
    .push_re        (numerator_re),
    .push_im        (numerator_im),
    .push_kind      (result_kind),
    .push_vec       (result_vec),
    .push_row       (result_row),
    .push_col       (result_col),
    .push_mantissa  (result_mantissa),
    .push_exponent  (result_exponent),
    .recip_valid    (recip_valid),
    .recip_mantissa (recip_mantissa),
    .recip_exponent (recip_exponent),
    .recip_column   (recip_column),
    .pop_factor     (pop_factor),
    .pop_vector     (pop_vector),
    .pop_vec        (pop_vec),
    .out_valid      (out_valid),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_kind       (out_kind),
    .out_vec        (out_vec),
    .out_row        (out_row),
    .out_col        (out_col)
  );

  assign entry_write = out_valid && out_kind == KIND_FACTOR;
  assign solved = out_valid && out_kind == KIND_BACK && out_row == 4'd0;

  // register-file write port: matrix entries, diagonal words and entries of L
  logic [5:0]  load_word;
  logic [5:0]  diagonal_word;
  logic [5:0]  entry_word;
  logic [1:0]  load_hit;
  logic [1:0]  diagonal_hit;
  logic [1:0]  entry_hit;
  logic [4:0]  write_addr [2];
  logic [45:0] write_data [2];
  logic        first_entry_written;

  trs_chol_address u_load_address (
    .row  (mat_wr_row),
    .col  (mat_wr_col),
    .word (load_word)
  );

  trs_chol_address u_diagonal_address (
    .row  (recip_column),
    .col  (recip_column),
    .word (diagonal_word)
  );

  trs_chol_address u_entry_address (
    .row  (out_row),
    .col  (out_col),
    .word (entry_word)
  );

  assign load_hit = {mat_wr_valid && mat_wr_col[0], mat_wr_valid && !mat_wr_col[0]};
  assign diagonal_hit = {recip_done && recip_column[0], recip_done && !recip_column[0]};
  assign entry_hit = {entry_write && out_col[0], entry_write && !out_col[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtx_wen <= '0;
      first_entry_written <= 1'b0;
    end else begin
      mtx_wen <= load_hit | diagonal_hit | entry_hit;
      first_entry_written <= entry_write && out_row == out_col + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (load_hit[m]) begin
        write_addr[m] <= load_word[4:0];
        write_data[m] <= mat_wr_data;
      end else if (diagonal_hit[m]) begin
        write_addr[m] <= diagonal_word[4:0];
        write_data[m] <= {recip_mantissa, 19'd0, recip_exponent};
      end else if (entry_hit[m]) begin
        write_addr[m] <= entry_word[4:0];
        write_data[m] <= {out_re, out_im};
      end
    end
  end

  assign mtx_waddr = {write_addr[1], write_addr[0]};
  assign mtx_wdata = {write_data[1], write_data[0]};
  assign mtx_wmask = '1;

  // tap words
  logic [3:0]  even_index;
  logic [3:0]  odd_index;
  logic [23:0] even_re;
  logic [23:0] even_im;
  logic [23:0] odd_re;
  logic [23:0] odd_im;
  logic [15:0] even_tap_re;
  logic [15:0] even_tap_im;
  logic [15:0] odd_tap_re;
  logic [15:0] odd_tap_im;

  assign even_index = {send_word, 1'b0};
  assign odd_index = {send_word, 1'b1};
  assign even_re = {vec_re[send_vec][even_index][22], vec_re[send_vec][even_index]} + 24'd64;
  assign even_im = {vec_im[send_vec][even_index][22], vec_im[send_vec][even_index]} + 24'd64;
  assign odd_re = {vec_re[send_vec][odd_index][22], vec_re[send_vec][odd_index]} + 24'd64;
  assign odd_im = {vec_im[send_vec][odd_index][22], vec_im[send_vec][odd_index]} + 24'd64;

  trs_chol_saturate #(.IN_BITS(17), .OUT_BITS(16)) u_even_tap_re (
    .value     (even_re[23:7]),
    .saturated (even_tap_re)
  );

  trs_chol_saturate #(.IN_BITS(17), .OUT_BITS(16)) u_even_tap_im (
    .value     (even_im[23:7]),
    .saturated (even_tap_im)
  );

  trs_chol_saturate #(.IN_BITS(17), .OUT_BITS(16)) u_odd_tap_re (
    .value     (odd_re[23:7]),
    .saturated (odd_tap_re)
  );

  trs_chol_saturate #(.IN_BITS(17), .OUT_BITS(16)) u_odd_tap_im (
    .value     (odd_im[23:7]),
    .saturated (odd_tap_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      cw_addr <= send_addr;
      cw_data <= {odd_tap_re, odd_tap_im, even_tap_re, even_tap_im};
    end
  end

  // checks
  logic [4:0] pivot_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_age <= '0;
    end else if (job_end && result_kind == KIND_PIVOT && result_col != last_index) begin
      pivot_age <= 5'd1;
    end else if (pivot_age != 5'd0 && !first_entry_written && pivot_age != 5'd31) begin
      pivot_age <= pivot_age + 5'd1;
    end else if (first_entry_written) begin
      pivot_age <= '0;
    end
  end

  pivot_to_first_entry: assert property (@(posedge clk) disable iff (!rst_n) pivot_age <= 5'd14);

  matrix_write_address: assert property (@(posedge clk) disable iff (!rst_n)
    (!mat_wr_valid || load_word < 6'd32) && (!recip_done || diagonal_word < 6'd32) && (!entry_write || entry_word < 6'd32));

  logic [1:0] write_clash;

  assign write_clash = (load_hit & (diagonal_hit | entry_hit)) | (diagonal_hit & entry_hit);

  write_port_single: assert property (@(posedge clk) disable iff (!rst_n) write_clash == 2'd0);

endmodule
