module trs_report
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic br_valid,
  output logic br_ready,
  input  logic [7:0] br_flags,
  input  logic [15:0] burst_count,
  input  logic [7:0] doppler_code,
  input  logic [7:0] delay_code,
  input  logic [15:0] mean_doppler,
  input  logic [15:0] noise,
  input  logic [15:0] dropped_count,
  input  logic [15:0] sequence_error_count,
  input  logic [15:0] clamp_count,
  input  logic [15:0] low_power_count,
  input  logic rb_valid,
  output logic rb_ready,
  input  logic [7:0] rb_addr,
  input  logic [31:0] rb_data,
  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [63:0] rpt_data,
  output logic rpt_last
);

  assign br_ready = '0;
  assign rb_ready = '0;
  assign rpt_valid = '0;
  assign rpt_data = '0;
  assign rpt_last = '0;

endmodule
