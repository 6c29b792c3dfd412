module trs_corr
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic re_valid,
  output logic re_ready,
  input  logic [1:0] re_kind,
  input  logic [95:0] re_data,
  input  logic re_first,
  input  logic [1:0] re_pos,
  input  logic re_rb_valid,
  input  logic [95:0] re_rb_avg,
  input  logic [3:0] num_lags,
  input  logic [11:0] pair_class,
  input  logic [5:0] pair_valid,
  output logic fl_valid,
  input  logic fl_ready,
  output logic [5:0] fl_addr,
  output logic [35:0] fl_re,
  output logic [35:0] fl_im,
  output logic fl_last,
  output logic [1:0] fl_pos,
  output logic ev_products_done,
  output logic [5:0] sym_ce,
  output logic [5:0] sym_we,
  output logic [47:0] sym_addr,
  output logic [383:0] sym_wd,
  input  logic [383:0] sym_rd
);

  assign re_ready = '0;
  assign fl_valid = '0;
  assign fl_addr = '0;
  assign fl_re = '0;
  assign fl_im = '0;
  assign fl_last = '0;
  assign fl_pos = '0;
  assign ev_products_done = '0;
  assign sym_ce = '0;
  assign sym_we = '0;
  assign sym_addr = '0;
  assign sym_wd = '0;

endmodule
