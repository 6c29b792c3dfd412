module gate_check_ram #(
  parameter string SIZE = "256x64",
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int CYCLES = 400
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic                 test_enable = 1'b0;
  logic                 ce = 1'b0;
  logic                 we = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [DATA_BITS-1:0] wd = '0;
  logic [DATA_BITS-1:0] rd;
  logic                 macro_clk;

  if (SIZE == "256x64") begin : g_wrapper
    trs_sram_256x64 u_wrapper (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wd          (wd),
      .rd          (rd)
    );
    assign macro_clk = u_wrapper.u_ram.clk;
  end else begin : g_wrapper
    trs_sram_256x32 u_wrapper (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wd          (wd),
      .rd          (rd)
    );
    assign macro_clk = u_wrapper.u_ram.clk;
  end

  // rising edges at the macro clock pin
  int edges = 0;

  always @(posedge macro_clk) begin
    edges++;
    if (clk !== 1'b1) begin
      $display("ERROR edge: %s clock pin rose while clk was low at %0t", SIZE, $time);
      errors++;
    end
  end

  logic [DATA_BITS-1:0] shadow [2**ADDR_BITS];
  logic                 written [2**ADDR_BITS];
  logic [DATA_BITS-1:0] expected_rd;
  logic                 rd_known = 1'b0;
  int closed_cycles = 0;
  int open_cycles = 0;
  int shift_cycles = 0;
  int reads = 0;

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [DATA_BITS-1:0] word;
    for (int i = 0; i < DATA_BITS; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_written();
    logic [ADDR_BITS-1:0] pick;
    do begin
      pick = ADDR_BITS'($urandom());
    end while (!written[pick]);
    return pick;
  endfunction

  // one clk cycle, inputs applied on the falling edge while the gate's latch is open
  task automatic cycle(input logic shift, input logic enable, input logic write,
                       input logic [ADDR_BITS-1:0] address, input logic [DATA_BITS-1:0] data);
    int edges_before;
    int opened;
    test_enable = shift;
    ce = enable;
    we = write;
    addr = address;
    wd = data;
    edges_before = edges;
    @(negedge clk);
    opened = edges - edges_before;

    if (!shift && !enable) begin
      closed_cycles++;
      if (opened != 0) begin
        $display("ERROR closed: %s clock pin rose %0d times with ce low at %0t", SIZE, opened, $time);
        errors++;
      end
    end else if (!shift) begin
      open_cycles++;
      if (opened != 1) begin
        $display("ERROR open: %s clock pin rose %0d times with ce high at %0t", SIZE, opened, $time);
        errors++;
      end
    end else begin
      shift_cycles++;
      if (opened != 1) begin
        $display("ERROR shift: %s clock pin rose %0d times in shift at %0t", SIZE, opened, $time);
        errors++;
      end
    end

    if (enable && write) begin
      shadow[address] = data;
      written[address] = 1'b1;
    end else if (enable) begin
      expected_rd = shadow[address];
      rd_known = written[address];
      reads++;
      if (rd_known && rd !== expected_rd) begin
        $display("ERROR data: %s read %h from %0d, expected %h at %0t", SIZE, rd, address, expected_rd, $time);
        errors++;
      end
    end

    if (!enable && rd_known && rd !== expected_rd) begin
      $display("ERROR hold: %s read data moved to %h with ce low (shift %b) at %0t", SIZE, rd, shift, $time);
      errors++;
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    for (int a = 0; a < 2**ADDR_BITS; a++) begin
      written[a] = 1'b0;
    end
    @(negedge clk);

    // writes with idle cycles between them
    for (int i = 0; i < 32; i++) begin
      cycle(1'b0, 1'b1, 1'b1, ADDR_BITS'($urandom()), random_word());
      repeat ($urandom_range(0, 2)) begin
        cycle(1'b0, 1'b0, $urandom_range(0, 1), ADDR_BITS'($urandom()), random_word());
      end
    end

    // reads, each held through idle cycles whose other inputs move
    for (int i = 0; i < 32; i++) begin
      cycle(1'b0, 1'b1, 1'b0, random_written(), random_word());
      repeat ($urandom_range(1, 4)) begin
        cycle(1'b0, 1'b0, $urandom_range(0, 1), ADDR_BITS'($urandom()), random_word());
      end
    end

    // long runs closed and open
    repeat (40) cycle(1'b0, 1'b0, 1'b0, ADDR_BITS'($urandom()), random_word());
    repeat (40) cycle(1'b0, 1'b1, 1'b0, random_written(), random_word());

    // random traffic
    for (int i = 0; i < CYCLES; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        cycle(1'b0, 1'b1, $urandom_range(0, 1), random_written(), random_word());
      end else begin
        cycle(1'b0, 1'b0, $urandom_range(0, 1), ADDR_BITS'($urandom()), random_word());
      end
    end

    // scan shift: gate open with ce low, read data held
    cycle(1'b0, 1'b1, 1'b0, random_written(), random_word());
    repeat (40) cycle(1'b1, 1'b0, $urandom_range(0, 1), ADDR_BITS'($urandom()), random_word());

    // closed again after shift
    repeat (20) cycle(1'b0, 1'b0, 1'b0, ADDR_BITS'($urandom()), random_word());

    if (closed_cycles == 0 || open_cycles == 0 || shift_cycles == 0 || reads == 0) begin
      $display("ERROR coverage: %s closed %0d, open %0d, shift %0d, reads %0d", SIZE, closed_cycles, open_cycles,
               shift_cycles, reads);
      errors++;
    end
    $display("%s %s: ce closed %0d, open %0d, shift %0d cycles, %0d reads, %0d errors",
             errors == 0 ? "pass" : "FAIL", SIZE, closed_cycles, open_cycles, shift_cycles, reads, errors);
    done = 1'b1;
  end

endmodule
