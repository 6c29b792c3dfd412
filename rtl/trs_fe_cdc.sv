module trs_fe_cdc
  import trs_pkg::*;
(
  input  logic clk_fe,
  input  logic clk_core,
  input  logic rst_fe_n,
  input  logic rst_core_n,
  input  logic test_enable,
  input  logic fe_valid,
  output logic fe_ready,
  input  logic [95:0] fe_data,
  input  logic fe_last,
  output logic out_valid,
  input  logic out_ready,
  output logic [95:0] out_data,
  output logic out_last,
  output logic out_first,
  output logic out_abort
);

  assign fe_ready = '0;
  assign out_valid = '0;
  assign out_data = '0;
  assign out_last = '0;
  assign out_first = '0;
  assign out_abort = '0;

endmodule
