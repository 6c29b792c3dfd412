`timescale 1ns / 1ps

module tb_cov;

  localparam int TARGETS = 14;
  localparam int RECORD = 3 + 95 + 10 * TARGETS + 4 * TARGETS;
  localparam int MAX_CASES = 96;
  localparam int ENTRIES = RECORD - 3;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [7:0] doppler_code;
  logic [7:0] delay_code;
  logic [15:0] noise;
  logic [15:0] noise_floor;
  logic [19:0] trs_pos;
  logic [4:0] target_start;
  logic tbl_rd_valid;
  logic [7:0] tbl_rd_addr;
  logic [31:0] tbl_rd_data;
  logic mat_wr_valid;
  logic [3:0] mat_wr_row;
  logic [3:0] mat_wr_col;
  logic [45:0] mat_wr_data;
  logic mat_go;
  logic mat_size;
  logic rhs_wr_valid;
  logic rhs_wr_vec;
  logic [3:0] rhs_wr_index;
  logic [45:0] rhs_wr_data;
  logic rhs_go;
  logic rhs_go_vec;
  logic [6:0] rhs_go_tap;
  logic [1:0] rhs_free;
  logic chol_idle;

  logic [63:0] vectors [1 + MAX_CASES * RECORD];
  logic [31:0] tables [3 * 256];
  logic [31:0] table_now [256];
  logic [45:0] expected [ENTRIES];
  logic [TARGETS-1:0] launch_targets;

  logic [2:0] tbl_pending;
  logic [7:0] tbl_address [3];

  int errors = 0;
  int cases;
  int case_number = 0;
  bit running = 0;

  // solver model state
  typedef enum int {FREE, FILLING, LAUNCHED} vector_state_t;
  vector_state_t vector_state [2];
  int factor_left = 0;
  int solve_left = 0;
  int queue [$];
  int launched_tap [$];
  int matrix_entries = 0;
  int matrix_number = 0;
  int rhs_number = 0;
  int rhs_entries [2];
  int idle_delay = 1;
  bit solver_idle;
  bit solver_idle_late;
  int writes_checked = 0;
  int longest = 0;
  int longest_case = 0;

  always #0.5 clk = ~clk;

  trs_cov dut (
    .clk          (clk),
    .rst_n        (rst_n),
`ifdef TRS_C0
    .test_enable  (1'b0),
`endif
    .start        (start),
    .done         (done),
    .doppler_code (doppler_code),
    .delay_code   (delay_code),
    .noise        (noise),
    .noise_floor  (noise_floor),
    .trs_pos      (trs_pos),
    .target_start (target_start),
    .tbl_rd_valid (tbl_rd_valid),
    .tbl_rd_addr  (tbl_rd_addr),
    .tbl_rd_data  (tbl_rd_data),
    .mat_wr_valid (mat_wr_valid),
    .mat_wr_row   (mat_wr_row),
    .mat_wr_col   (mat_wr_col),
    .mat_wr_data  (mat_wr_data),
    .mat_go       (mat_go),
    .mat_size     (mat_size),
    .rhs_wr_valid (rhs_wr_valid),
    .rhs_wr_vec   (rhs_wr_vec),
    .rhs_wr_index (rhs_wr_index),
    .rhs_wr_data  (rhs_wr_data),
    .rhs_go       (rhs_go),
    .rhs_go_vec   (rhs_go_vec),
    .rhs_go_tap   (rhs_go_tap),
    .rhs_free     (rhs_free),
    .chol_idle    (chol_idle)
  );

  // table, three cycles from request to data, noise in between
  always_ff @(posedge clk) begin
    tbl_pending <= {tbl_pending[1:0], tbl_rd_valid};
    tbl_address[0] <= tbl_rd_addr;
    tbl_address[1] <= tbl_address[0];
    tbl_address[2] <= tbl_address[1];
    tbl_rd_data <= tbl_pending[1] ? table_now[tbl_address[1]] : $urandom;
  end

  // one frequency matrix, then up to one time matrix per target
  function automatic int entry_slot(input int matrix, input int row, input int col);
    if (matrix == 0) begin
      return row * (row + 1) / 2 + col;
    end
    if (matrix > $countones(launch_targets)) begin
      return -1;
    end
    return 95 + 10 * (matrix - 1) + row * (row + 1) / 2 + col;
  endfunction

  function automatic int rhs_slot(input int tap, input int index);
    if (tap < 40) begin
      return 55 + tap + index;
    end
    return 95 + 10 * TARGETS + (tap - 40) + index;
  endfunction

  // target whose right-hand side follows time matrix launch n (from 1), or -1
  function automatic int launch_target(input int launch);
    int seen;
    seen = 0;
    for (int t = 0; t < TARGETS; t++) begin
      if (launch_targets[t]) begin
        seen++;
        if (seen == launch) begin
          return t;
        end
      end
    end
    return -1;
  endfunction

  task automatic compare(input int slot, input logic [45:0] got, input string what);
    if (slot < 0) begin
      $display("ERROR: case %0d, %s: no such entry in the model", case_number, what);
      errors++;
    end else if (got !== expected[slot]) begin
      $display("ERROR: case %0d, %s: got %h %h, expected %h %h", case_number, what, got[45:23], got[22:0],
               expected[slot][45:23], expected[slot][22:0]);
      errors++;
    end
    writes_checked++;
  endtask

  // solver model: factorization, then launched vectors in order
  assign solver_idle = factor_left == 0 && solve_left == 0 && queue.size() == 0;
  assign chol_idle = idle_delay == 1 ? solver_idle : solver_idle_late;

  always_ff @(posedge clk) begin
    solver_idle_late <= solver_idle;
    if (!rst_n) begin
      rhs_free <= 2'b11;
      vector_state[0] <= FREE;
      vector_state[1] <= FREE;
    end else begin
      // matrix entries
      if (mat_wr_valid) begin
        if (!solver_idle) begin
          $display("ERROR: case %0d: matrix write while the solver is busy", case_number);
          errors++;
        end
        if (mat_wr_row < mat_wr_col) begin
          $display("ERROR: case %0d: matrix write above the diagonal", case_number);
          errors++;
        end
        compare(entry_slot(matrix_number, mat_wr_row, mat_wr_col), mat_wr_data,
                matrix_number == 0 ? $sformatf("frequency matrix entry (%0d, %0d)", mat_wr_row, mat_wr_col)
                                   : $sformatf("time matrix %0d entry (%0d, %0d)", matrix_number, mat_wr_row, mat_wr_col));
        matrix_entries <= matrix_entries + 1;
      end
      if (mat_go) begin
        if (matrix_entries != (matrix_number == 0 ? 55 : 10) || mat_size != (matrix_number != 0)) begin
          $display("ERROR: case %0d: mat_go after %0d entries with size %0d", case_number, matrix_entries, mat_size);
          errors++;
        end
        if (matrix_number > 0 && launch_target(matrix_number) < 0) begin
          $display("ERROR: case %0d: time matrix %0d launched before target %0d, the model has %0d",
                   case_number, matrix_number, launched_tap.size() - 4, $countones(launch_targets));
          errors++;
        end else if (matrix_number > 0 && launched_tap.size() - 4 != launch_target(matrix_number)) begin
          $display("ERROR: case %0d: time matrix %0d launched before target %0d, expected before target %0d",
                   case_number, matrix_number, launched_tap.size() - 4, launch_target(matrix_number));
          errors++;
        end
        factor_left <= $urandom_range(20, 300);
        matrix_entries <= 0;
        matrix_number <= matrix_number + 1;
      end

      // right-hand sides
      if (rhs_wr_valid) begin
        if (vector_state[rhs_wr_vec] == LAUNCHED) begin
          $display("ERROR: case %0d: write into launched vector %0d", case_number, rhs_wr_vec);
          errors++;
        end
        vector_state[rhs_wr_vec] <= FILLING;
        rhs_free[rhs_wr_vec] <= 1'b0;
        compare(rhs_slot(launched_tap.size() < 4 ? 10 * launched_tap.size() : 40 + 4 * (launched_tap.size() - 4),
                         rhs_wr_index),
                rhs_wr_data, launched_tap.size() < 4
                ? $sformatf("frequency right-hand side %0d entry %0d", launched_tap.size(), rhs_wr_index)
                : $sformatf("time right-hand side %0d entry %0d", launched_tap.size() - 4, rhs_wr_index));
      end
      if (rhs_go) begin
        if (vector_state[rhs_go_vec] != FILLING) begin
          $display("ERROR: case %0d: rhs_go for vector %0d that was not filled", case_number, rhs_go_vec);
          errors++;
        end
        if (rhs_go_tap != (launched_tap.size() < 4 ? 10 * launched_tap.size() : 40 + 4 * (launched_tap.size() - 4))) begin
          $display("ERROR: case %0d: rhs_go_tap %0d out of order", case_number, rhs_go_tap);
          errors++;
        end
        vector_state[rhs_go_vec] <= LAUNCHED;
        queue.push_back(int'(rhs_go_vec));
        launched_tap.push_back(int'(rhs_go_tap));
      end

      // work
      if (factor_left > 0) begin
        factor_left <= factor_left - 1;
      end else if (solve_left > 1) begin
        solve_left <= solve_left - 1;
      end else if (solve_left == 1) begin
        solve_left <= 0;
        vector_state[queue[0]] <= FREE;
        rhs_free[queue[0]] <= 1'b1;
        void'(queue.pop_front());
      end else if (queue.size() > 0) begin
        solve_left <= $urandom_range(5, 80);
      end
    end
  end

  task automatic run_case(input int number);
    int base;
    int cycles;
    base = 1 + number * RECORD;
    doppler_code = vectors[base][7:0];
    delay_code = vectors[base][15:8];
    noise = vectors[base][31:16];
    noise_floor = vectors[base][47:32];
    trs_pos = vectors[base + 1][19:0];
    target_start = vectors[base + 1][24:20];
    launch_targets = vectors[base + 2][TARGETS-1:0];
    for (int w = 0; w < 256; w++) begin
      table_now[w] = tables[256 * int'(vectors[base + 1][35:32]) + w];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      expected[e] = vectors[base + 3 + e][45:0];
    end
    case_number = number;
    matrix_number = 0;
    launched_tap.delete();
    writes_checked = 0;
    idle_delay = 1 + number % 2;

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
    end else if (!solver_idle || launched_tap.size() != 18 || matrix_number != 1 + $countones(launch_targets)
                 || writes_checked != 95 + 10 * $countones(launch_targets) + 4 * TARGETS) begin
      $display("ERROR: case %0d: done with %0d launches, %0d matrices (expected %0d), %0d entries checked, solver idle %0d",
               number, launched_tap.size(), matrix_number, 1 + $countones(launch_targets), writes_checked,
               solver_idle);
      errors++;
    end else begin
      $display("case %0d: %0d cycles, %0d matrices, %0d entries", number, cycles, matrix_number, writes_checked);
      if (cycles > longest) begin
        longest = cycles;
        longest_case = number;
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
    $readmemh({path, "/cov.hex"}, vectors);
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
    $display("cov: %0d cases, %0d errors, longest design %0d cycles (case %0d)", cases, errors, longest, longest_case);
    if (errors != 0) begin
      $fatal(1, "cov bench FAILED");
    end
    $display("cov bench PASSED");
    $finish;
  end

endmodule
