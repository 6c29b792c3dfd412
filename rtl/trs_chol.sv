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

  assign rhs_free = '0;
  assign chol_idle = '0;
  assign clamp_event = '0;
  assign cw_valid = '0;
  assign cw_addr = '0;
  assign cw_data = '0;
  assign mtx_ren = '0;
  assign mtx_raddr = '0;
  assign mtx_wen = '0;
  assign mtx_waddr = '0;
  assign mtx_wdata = '0;
  assign mtx_wmask = '0;

endmodule
