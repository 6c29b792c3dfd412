module trs_coef
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cw_valid,
  input  logic [5:0] cw_addr,
  input  logic [63:0] cw_data,
  input  logic commit_req,
  output logic commit_done,
  output logic filters_valid,
  output logic coef_valid,
  input  logic coef_ready,
  output logic [63:0] coef_data,
  output logic coef_last,
  output logic mem_ren,
  output logic [6:0] mem_raddr,
  input  logic [63:0] mem_rdata,
  output logic mem_wen,
  output logic [6:0] mem_waddr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask
);

  assign commit_done = '0;
  assign filters_valid = '0;
  assign coef_valid = '0;
  assign coef_data = '0;
  assign coef_last = '0;
  assign mem_ren = '0;
  assign mem_raddr = '0;
  assign mem_wen = '0;
  assign mem_waddr = '0;
  assign mem_wdata = '0;
  assign mem_wmask = '0;

endmodule
