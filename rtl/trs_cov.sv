module trs_cov
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

  assign done = '0;
  assign tbl_rd_valid = '0;
  assign tbl_rd_addr = '0;
  assign mat_wr_valid = '0;
  assign mat_wr_row = '0;
  assign mat_wr_col = '0;
  assign mat_wr_data = '0;
  assign mat_go = '0;
  assign mat_size = '0;
  assign rhs_wr_valid = '0;
  assign rhs_wr_vec = '0;
  assign rhs_wr_index = '0;
  assign rhs_wr_data = '0;
  assign rhs_go = '0;
  assign rhs_go_vec = '0;
  assign rhs_go_tap = '0;

endmodule
