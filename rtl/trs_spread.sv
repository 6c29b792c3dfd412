module trs_spread
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

  assign done = '0;
  assign low_power = '0;
  assign doppler_code = '0;
  assign delay_code = '0;
  assign mean_doppler = '0;
  assign noise = '0;
  assign hist_rd_valid = '0;
  assign hist_rd_addr = '0;
  assign tbl_rd_valid = '0;
  assign tbl_rd_addr = '0;

endmodule
