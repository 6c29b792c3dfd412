module trs_ctrl
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ev_burst_start,
  input  logic ev_last_header,
  input  logic ev_symbol_first,
  input  logic ev_symbol_end,
  input  logic [1:0] ev_symbol_pos,
  input  logic ev_burst_cancel,
  input  logic ev_dropped,
  input  logic ev_sequence_error,
  input  logic ev_products_done,
  input  logic ev_symbol_flushed,
  input  logic [1:0] ev_flushed_pos,
  input  logic table_valid,
  input  logic change_pending,
  output logic apply_shadow,
  output logic hold_table,
  output logic hold_burst,
  output logic fold_start,
  input  logic fold_done,
  output logic spread_start,
  input  logic spread_done,
  input  logic spread_low_power,
  output logic cov_start,
  input  logic cov_done,
  input  logic clamp_event,
  output logic commit_req,
  input  logic commit_done,
  output logic br_valid,
  input  logic br_ready,
  output logic [7:0] br_flags,
  output logic burst_open,
  output logic design_running,
  output logic [15:0] burst_count,
  output logic [15:0] dropped_count,
  output logic [15:0] sequence_error_count,
  output logic [15:0] clamp_count,
  output logic [15:0] low_power_count,
  output logic [15:0] symbol_cycles,
  output logic [15:0] filter_cycles
);

  assign apply_shadow = '0;
  assign hold_table = '0;
  assign hold_burst = '0;
  assign fold_start = '0;
  assign spread_start = '0;
  assign cov_start = '0;
  assign commit_req = '0;
  assign br_valid = '0;
  assign br_flags = '0;
  assign burst_open = '0;
  assign design_running = '0;
  assign burst_count = '0;
  assign dropped_count = '0;
  assign sequence_error_count = '0;
  assign clamp_count = '0;
  assign low_power_count = '0;
  assign symbol_cycles = '0;
  assign filter_cycles = '0;

endmodule
