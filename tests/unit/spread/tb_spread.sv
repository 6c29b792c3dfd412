`timescale 1ns / 1ps

module tb_spread #(
  parameter int BUDGET = 250
);

  localparam int RECORD = 60;
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic low_power;
  logic [3:0] num_lags;
  logic [8:0] num_rb;
  logic [11:0] pair_class;
  logic [5:0] pair_valid;
  logic [19:0] class_sep;
  logic [31:0] power_min;
  logic [7:0] doppler_code;
  logic [7:0] delay_code;
  logic [15:0] mean_doppler;
  logic [15:0] noise;
  logic hist_rd_valid;
  logic [5:0] hist_rd_addr;
  logic [63:0] hist_rd_data;
  logic tbl_rd_valid;
  logic [7:0] tbl_rd_addr;
  logic [31:0] tbl_rd_data;

  logic [63:0] vectors [1 + MAX_CASES * RECORD];
  logic [31:0] tables [3 * 256];
  logic [63:0] hist [56];
  logic [31:0] table_now [256];
  logic [63:0] expected;

  logic [2:0] hist_pending;
  logic [5:0] hist_address [3];
  logic [2:0] tbl_pending;
  logic [7:0] tbl_address [3];

  int errors = 0;
  int cases;
  int cycles;
  int worst_cycles = 0;
  bit running = 0;
  bit low_case = 0;
  logic [47:0] outputs_before;

  always #0.5 clk = ~clk;

  trs_spread dut (
    .clk           (clk),
    .rst_n         (rst_n),
`ifdef TRS_C0
    .test_enable   (1'b0),
`endif
    .start         (start),
    .done          (done),
    .low_power     (low_power),
    .num_lags      (num_lags),
    .num_rb        (num_rb),
    .pair_class    (pair_class),
    .pair_valid    (pair_valid),
    .class_sep     (class_sep),
    .power_min     (power_min),
    .doppler_code  (doppler_code),
    .delay_code    (delay_code),
    .mean_doppler  (mean_doppler),
    .noise         (noise),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .tbl_rd_valid  (tbl_rd_valid),
    .tbl_rd_addr   (tbl_rd_addr),
    .tbl_rd_data   (tbl_rd_data)
  );

  // history and table, three cycles from request to data, noise in between
  always_ff @(posedge clk) begin
    hist_pending <= {hist_pending[1:0], hist_rd_valid};
    hist_address[0] <= hist_rd_addr;
    hist_address[1] <= hist_address[0];
    hist_address[2] <= hist_address[1];
    tbl_pending <= {tbl_pending[1:0], tbl_rd_valid};
    tbl_address[0] <= tbl_rd_addr;
    tbl_address[1] <= tbl_address[0];
    tbl_address[2] <= tbl_address[1];
    hist_rd_data <= hist_pending[1] ? hist[hist_address[1]] : {$urandom, $urandom};
    tbl_rd_data <= tbl_pending[1] ? table_now[tbl_address[1]] : $urandom;
  end

  // interface rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (hist_rd_valid && hist_rd_addr > 6'd55) begin
        $display("ERROR: history read of word %0d", hist_rd_addr);
        errors++;
      end
      if ((hist_rd_valid || tbl_rd_valid) && !running) begin
        $display("ERROR: read outside a run");
        errors++;
      end
      if (dut.div_start && dut.div_divisor == '0) begin
        $display("ERROR: division by zero started");
        errors++;
      end
      if (dut.cordic_start && low_case) begin
        $display("ERROR: cordic started on a low-power burst");
        errors++;
      end
      if (!(done && !low_power) && {doppler_code, delay_code, mean_doppler, noise} != outputs_before) begin
        $display("ERROR: estimates changed outside done");
        errors++;
      end
    end
    outputs_before <= {doppler_code, delay_code, mean_doppler, noise};
  end

  task automatic run_case(input int number);
    int base;
    logic [63:0] config_word;
    int table_index;
    base = 1 + number * RECORD;
    config_word = vectors[base];
    num_rb = config_word[8:0];
    num_lags = config_word[12:9];
    pair_class = config_word[24:13];
    pair_valid = config_word[30:25];
    class_sep = config_word[50:31];
    power_min = vectors[base + 1][31:0];
    table_index = int'(vectors[base + 2]);
    for (int w = 0; w < 56; w++) begin
      hist[w] = vectors[base + 3 + w];
    end
    for (int w = 0; w < 256; w++) begin
      table_now[w] = tables[256 * table_index + w];
    end
    expected = vectors[base + 3 + 56];
    low_case = expected[48];

    repeat ($urandom_range(1, 6)) @(negedge clk);
    start = 1'b1;
    running = 1;
    cycles = 0;
    do begin
      @(negedge clk);
      start = 1'b0;
      cycles++;
    end while (!done && cycles < TIMEOUT);
    if (!done) begin
      $display("ERROR: case %0d: no done after %0d cycles", number, TIMEOUT);
      errors++;
    end else begin
      if (!low_case && cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      if (!low_case && cycles > BUDGET) begin
        $display("ERROR: case %0d: %0d cycles, over the budget of %0d", number, cycles, BUDGET);
        errors++;
      end
      if (low_power !== expected[48] || doppler_code !== expected[47:40] || delay_code !== expected[39:32]
          || mean_doppler !== expected[31:16] || noise !== expected[15:0]) begin
        $display("ERROR: case %0d: got lp %0d D %0d S %0d md %0d noise %0d, expected lp %0d D %0d S %0d md %0d noise %0d",
                 number, low_power, doppler_code, delay_code, $signed(mean_doppler), noise,
                 expected[48], expected[47:40], expected[39:32], $signed(expected[31:16]), expected[15:0]);
        errors++;
      end else begin
        $display("case %0d: %0d cycles, lp %0d D %0d S %0d md %0d noise %0d", number, cycles, low_power,
                 doppler_code, delay_code, $signed(mean_doppler), noise);
      end
    end
    @(negedge clk);
    running = 0;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/spread/vectors";
    end
    $readmemh({path, "/spread.hex"}, vectors);
    $readmemh({path, "/tables.hex"}, tables);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("ERROR: %0d cases in the vector file", cases);
      $fatal(1);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int n = 0; n < cases; n++) begin
      run_case(n);
    end
    $display("spread: %0d cases, longest run %0d cycles, %0d errors", cases, worst_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "spread bench FAILED");
    end
    $display("spread bench PASSED");
    $finish;
  end

endmodule
