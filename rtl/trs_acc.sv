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

  assign fl_ready = '0;
  assign pw_ready = '0;
  assign ev_symbol_flushed = '0;
  assign ev_flushed_pos = '0;
  assign fold_done = '0;
  assign history_valid = '0;
  assign hist_rd_data = '0;
  assign acc_ren = '0;
  assign acc_raddr = '0;
  assign acc_wen = '0;
  assign acc_waddr = '0;
  assign acc_wdata = '0;
  assign acc_wmask = '0;
  assign hist_ren = '0;
  assign hist_raddr = '0;
  assign hist_wen = '0;
  assign hist_waddr = '0;
  assign hist_wdata = '0;
  assign hist_wmask = '0;

endmodule
