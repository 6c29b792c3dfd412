module tb_gates;

  logic clk = 1'b0;
  logic [4:0] done;
  int errors [5];

  always #0.5 clk = !clk;

  gate_check_ram #(.SIZE("256x64"), .ADDR_BITS(8), .DATA_BITS(64)) u_symbol (
    .clk    (clk),
    .done   (done[0]),
    .errors (errors[0])
  );

  gate_check_ram #(.SIZE("256x32"), .ADDR_BITS(8), .DATA_BITS(32)) u_table (
    .clk    (clk),
    .done   (done[1]),
    .errors (errors[1])
  );

  gate_check_regfile #(.SIZE("128x64"), .ADDR_BITS(7), .DATA_BITS(64)) u_history (
    .clk    (clk),
    .done   (done[2]),
    .errors (errors[2])
  );

  gate_check_regfile #(.SIZE("32x46"), .ADDR_BITS(5), .DATA_BITS(46)) u_matrix (
    .clk    (clk),
    .done   (done[3]),
    .errors (errors[3])
  );

  gate_check_register u_register (
    .clk    (clk),
    .done   (done[4]),
    .errors (errors[4])
  );

  initial begin
    fork
      wait (done == 5'h1f);
      begin
        #100us;
        $display("ERROR watchdog: the checks did not finish");
      end
    join_any
    if (done == 5'h1f && errors[0] + errors[1] + errors[2] + errors[3] + errors[4] == 0) begin
      $display("tb_gates PASSED");
    end else begin
      $display("tb_gates FAILED");
    end
    $finish;
  end

endmodule
