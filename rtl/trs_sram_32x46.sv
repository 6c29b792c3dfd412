module trs_sram_32x46 (
  input  logic        clk,
`ifdef TRS_C0
  input  logic        test_enable,
`endif
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic [45:0] wmask
);

`ifdef TRS_C0
  // revision C0: each clock of the macro runs only in the cycles that its port is enabled,
  // and in scan shift
  logic read_clk;
  logic write_clk;

  ICGx8DC_ASAP7_75t_L u_read_gate (
    .CLK  (clk),
    .ENA  (ren),
    .SE   (test_enable),
    .GCLK (read_clk)
  );

  ICGx8DC_ASAP7_75t_L u_write_gate (
    .CLK  (clk),
    .ENA  (wen),
    .SE   (test_enable),
    .GCLK (write_clk)
  );

  fakeregfile_32x46 u_ram (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );
`else
  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );
`endif

endmodule
