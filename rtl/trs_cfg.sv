module trs_cfg
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_wr_valid,
  input  logic [7:0] cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  input  logic [7:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic apply_shadow,
  output logic change_pending,
  output logic history_restart,
  input  logic burst_open,
  input  logic design_running,
  input  logic history_valid,
  input  logic filters_valid,
  input  logic [15:0] burst_count,
  input  logic [15:0] dropped_count,
  input  logic [15:0] sequence_error_count,
  input  logic [15:0] clamp_count,
  input  logic [15:0] low_power_count,
  input  logic [15:0] symbol_cycles,
  input  logic [15:0] filter_cycles,
  input  logic [7:0] doppler_code,
  input  logic [7:0] delay_code,
  input  logic [15:0] mean_doppler,
  input  logic [15:0] noise,
  output logic [8:0] num_rb,
  output logic [8:0] next_num_rb,
  output logic [3:0] num_lags,
  output logic [19:0] trs_pos,
  output logic [19:0] class_sep,
  output logic [11:0] pair_class,
  output logic [5:0] pair_valid,
  output logic [8:0] alpha,
  output logic [31:0] power_min,
  output logic [15:0] noise_floor,
  output logic [4:0] target_start,
  input  logic tbl_wr_valid,
  input  logic [7:0] tbl_wr_addr,
  input  logic [31:0] tbl_wr_data,
  input  logic tbl_load_ok,
  input  logic tbl_load_full,
  input  logic tbl_load_bad,
  output logic table_valid,
  input  logic spread_tbl_rd_valid,
  input  logic [7:0] spread_tbl_rd_addr,
  input  logic cov_tbl_rd_valid,
  input  logic [7:0] cov_tbl_rd_addr,
  output logic [31:0] tbl_rd_data,
  output logic table_ce,
  output logic table_we,
  output logic [7:0] table_addr,
  output logic [31:0] table_wd,
  input  logic [31:0] table_rd
);

  assign rd_data = '0;
  assign change_pending = '0;
  assign history_restart = '0;
  assign num_rb = '0;
  assign next_num_rb = '0;
  assign num_lags = '0;
  assign trs_pos = '0;
  assign class_sep = '0;
  assign pair_class = '0;
  assign pair_valid = '0;
  assign alpha = '0;
  assign power_min = '0;
  assign noise_floor = '0;
  assign target_start = '0;
  assign table_valid = '0;
  assign tbl_rd_data = '0;
  assign table_ce = '0;
  assign table_we = '0;
  assign table_addr = '0;
  assign table_wd = '0;

endmodule
