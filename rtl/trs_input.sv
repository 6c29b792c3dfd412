module trs_input
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [95:0] in_data,
  input  logic in_last,
  input  logic in_first,
  input  logic in_abort,
  input  logic [8:0] num_rb,
  input  logic [8:0] next_num_rb,
  output logic cfg_wr_valid,
  output logic [7:0] cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  output logic rb_valid,
  input  logic rb_ready,
  output logic [7:0] rb_addr,
  output logic tbl_wr_valid,
  output logic [7:0] tbl_wr_addr,
  output logic [31:0] tbl_wr_data,
  output logic tbl_load_ok,
  output logic tbl_load_full,
  output logic tbl_load_bad,
  input  logic hold_table,
  input  logic hold_burst,
  output logic ev_burst_start,
  output logic ev_last_header,
  output logic ev_symbol_first,
  output logic ev_symbol_end,
  output logic [1:0] ev_symbol_pos,
  output logic ev_burst_cancel,
  output logic ev_dropped,
  output logic ev_sequence_error,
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

  assign in_ready = '0;
  assign cfg_wr_valid = '0;
  assign cfg_wr_addr = '0;
  assign cfg_wr_data = '0;
  assign rb_valid = '0;
  assign rb_addr = '0;
  assign tbl_wr_valid = '0;
  assign tbl_wr_addr = '0;
  assign tbl_wr_data = '0;
  assign tbl_load_ok = '0;
  assign tbl_load_full = '0;
  assign tbl_load_bad = '0;
  assign ev_burst_start = '0;
  assign ev_last_header = '0;
  assign ev_symbol_first = '0;
  assign ev_symbol_end = '0;
  assign ev_symbol_pos = '0;
  assign ev_burst_cancel = '0;
  assign ev_dropped = '0;
  assign ev_sequence_error = '0;
  assign re_valid = '0;
  assign re_kind = '0;
  assign re_data = '0;
  assign re_first = '0;
  assign re_pos = '0;
  assign re_rb_valid = '0;
  assign re_rb_avg = '0;
  assign pw_valid = '0;
  assign pw_addr = '0;
  assign pw_data = '0;
  assign pw_last = '0;
  assign pw_pos = '0;

endmodule
