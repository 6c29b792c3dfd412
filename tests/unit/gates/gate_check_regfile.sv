module gate_check_regfile #(
  parameter string SIZE = "128x64",
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64,
  parameter int CYCLES = 400
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic                 test_enable = 1'b0;
  logic                 ren = 1'b0;
  logic [ADDR_BITS-1:0] raddr = '0;
  logic [DATA_BITS-1:0] rdata;
  logic                 wen = 1'b0;
  logic [ADDR_BITS-1:0] waddr = '0;
  logic [DATA_BITS-1:0] wdata = '0;
  logic [DATA_BITS-1:0] wmask = '0;
  logic                 read_pin;
  logic                 write_pin;

  if (SIZE == "128x64") begin : g_wrapper
    trs_sram_128x64 u_wrapper (
      .clk         (clk),
      .test_enable (test_enable),
      .ren         (ren),
      .raddr       (raddr),
      .rdata       (rdata),
      .wen         (wen),
      .waddr       (waddr),
      .wdata       (wdata),
      .wmask       (wmask)
    );
    assign read_pin = u_wrapper.u_ram.rclk;
    assign write_pin = u_wrapper.u_ram.wclk;
  end else begin : g_wrapper
    trs_sram_32x46 u_wrapper (
      .clk         (clk),
      .test_enable (test_enable),
      .ren         (ren),
      .raddr       (raddr),
      .rdata       (rdata),
      .wen         (wen),
      .waddr       (waddr),
      .wdata       (wdata),
      .wmask       (wmask)
    );
    assign read_pin = u_wrapper.u_ram.rclk;
    assign write_pin = u_wrapper.u_ram.wclk;
  end

  // rising edges at the two macro clock pins
  int read_edges = 0;
  int write_edges = 0;

  always @(posedge read_pin) begin
    read_edges++;
    if (clk !== 1'b1) begin
      $display("ERROR edge: %s read clock pin rose while clk was low at %0t", SIZE, $time);
      errors++;
    end
  end

  always @(posedge write_pin) begin
    write_edges++;
    if (clk !== 1'b1) begin
      $display("ERROR edge: %s write clock pin rose while clk was low at %0t", SIZE, $time);
      errors++;
    end
  end

  logic [DATA_BITS-1:0] shadow [2**ADDR_BITS];
  logic                 written [2**ADDR_BITS];
  logic [DATA_BITS-1:0] expected_rdata;
  logic                 rdata_known = 1'b0;
  int closed_cycles [2] = '{0, 0};
  int open_cycles [2] = '{0, 0};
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

  // pin 0 is the read clock, pin 1 the write clock
  task automatic judge(input int pin, input logic shift, input logic enable, input int opened);
    string name;
    name = pin == 0 ? "read" : "write";
    if (shift) begin
      if (opened != 1) begin
        $display("ERROR shift: %s %s clock pin rose %0d times in shift at %0t", SIZE, name, opened, $time);
        errors++;
      end
    end else if (enable) begin
      open_cycles[pin]++;
      if (opened != 1) begin
        $display("ERROR open: %s %s clock pin rose %0d times with its enable high at %0t", SIZE, name, opened,
                 $time);
        errors++;
      end
    end else begin
      closed_cycles[pin]++;
      if (opened != 0) begin
        $display("ERROR closed: %s %s clock pin rose %0d times with its enable low at %0t", SIZE, name, opened,
                 $time);
        errors++;
      end
    end
  endtask

  // one clk cycle, inputs applied on the falling edge while the gates' latches are open
  task automatic cycle(input logic shift, input logic read, input logic [ADDR_BITS-1:0] read_address,
                       input logic write, input logic [ADDR_BITS-1:0] write_address,
                       input logic [DATA_BITS-1:0] data, input logic [DATA_BITS-1:0] mask);
    int read_before;
    int write_before;
    test_enable = shift;
    ren = read;
    raddr = read_address;
    wen = write;
    waddr = write_address;
    wdata = data;
    wmask = mask;
    read_before = read_edges;
    write_before = write_edges;
    @(negedge clk);
    judge(0, shift, read, read_edges - read_before);
    judge(1, shift, write, write_edges - write_before);
    if (shift) begin
      shift_cycles++;
    end

    // a read in the cycle of a write to its address returns the old word
    if (read) begin
      expected_rdata = shadow[read_address];
      rdata_known = written[read_address];
      reads++;
      if (rdata_known && rdata !== expected_rdata) begin
        $display("ERROR data: %s read %h from %0d, expected %h at %0t", SIZE, rdata, read_address, expected_rdata,
                 $time);
        errors++;
      end
    end else if (rdata_known && rdata !== expected_rdata) begin
      $display("ERROR hold: %s read data moved to %h with ren low (shift %b) at %0t", SIZE, rdata, shift, $time);
      errors++;
    end

    if (write) begin
      shadow[write_address] = (shadow[write_address] & ~mask) | (data & mask);
      written[write_address] = written[write_address] || (mask == '1);
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    for (int a = 0; a < 2**ADDR_BITS; a++) begin
      written[a] = 1'b0;
    end
    @(negedge clk);

    // whole-word writes with idle cycles between them
    for (int i = 0; i < 24; i++) begin
      cycle(1'b0, 1'b0, ADDR_BITS'($urandom()), 1'b1, ADDR_BITS'($urandom()), random_word(), '1);
      repeat ($urandom_range(0, 2)) begin
        cycle(1'b0, 1'b0, ADDR_BITS'($urandom()), 1'b0, ADDR_BITS'($urandom()), random_word(), random_word());
      end
    end

    // reads, each held through cycles that write its own address
    for (int i = 0; i < 24; i++) begin
      logic [ADDR_BITS-1:0] address;
      address = random_written();
      cycle(1'b0, 1'b1, address, 1'b0, ADDR_BITS'($urandom()), random_word(), random_word());
      repeat ($urandom_range(1, 4)) begin
        cycle(1'b0, 1'b0, ADDR_BITS'($urandom()), 1'b1, address, random_word(), random_word());
      end
    end

    // long runs closed and open on each port
    repeat (40) cycle(1'b0, 1'b0, ADDR_BITS'($urandom()), 1'b0, ADDR_BITS'($urandom()), random_word(), '1);
    repeat (40) cycle(1'b0, 1'b1, random_written(), 1'b0, ADDR_BITS'($urandom()), random_word(), '1);
    repeat (40) cycle(1'b0, 1'b0, ADDR_BITS'($urandom()), 1'b1, random_written(), random_word(), random_word());

    // random traffic, ports enabled independently
    for (int i = 0; i < CYCLES; i++) begin
      cycle(1'b0, $urandom_range(0, 3) == 0, random_written(), $urandom_range(0, 3) == 0, random_written(),
            random_word(), random_word());
    end

    // scan shift: both gates open with the enables low, read data held
    cycle(1'b0, 1'b1, random_written(), 1'b0, ADDR_BITS'($urandom()), random_word(), '1);
    repeat (40) cycle(1'b1, 1'b0, ADDR_BITS'($urandom()), 1'b0, random_written(), random_word(), random_word());

    // closed again after shift
    repeat (20) cycle(1'b0, 1'b0, ADDR_BITS'($urandom()), 1'b0, ADDR_BITS'($urandom()), random_word(), '1);

    if (closed_cycles[0] == 0 || open_cycles[0] == 0 || closed_cycles[1] == 0 || open_cycles[1] == 0
        || shift_cycles == 0 || reads == 0) begin
      $display("ERROR coverage: %s read closed %0d open %0d, write closed %0d open %0d, shift %0d, reads %0d", SIZE,
               closed_cycles[0], open_cycles[0], closed_cycles[1], open_cycles[1], shift_cycles, reads);
      errors++;
    end
    $display("%s %s: ren closed %0d, open %0d, wen closed %0d, open %0d, shift %0d cycles, %0d reads, %0d errors",
             errors == 0 ? "pass" : "FAIL", SIZE, closed_cycles[0], open_cycles[0], closed_cycles[1], open_cycles[1],
             shift_cycles, reads, errors);
    done = 1'b1;
  end

endmodule
