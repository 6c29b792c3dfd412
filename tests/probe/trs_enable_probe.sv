module trs_enable_probe (
  input  logic        clk,
  input  logic        design_running,
  input  logic [5:0]  sym_ce,
  input  logic        acc_ren,
  input  logic        acc_wen,
  input  logic        hist_ren,
  input  logic        hist_wen,
  input  logic        table_ce,
  input  logic [1:0]  mtx_ren,
  input  logic [1:0]  mtx_wen,
  input  logic        coefm_ren,
  input  logic        coefm_wen,
  input  logic        coef_valid,
  input  logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_last,
  input  logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last
);

  localparam int PINS = 17;
  localparam string INSTANCE [PINS] = '{
    "u_sym_mem0", "u_sym_mem1", "u_sym_mem2", "u_sym_mem3", "u_sym_mem4", "u_sym_mem5",
    "u_acc_mem", "u_acc_mem", "u_hist_mem", "u_hist_mem", "u_table_mem",
    "u_matrix_mem0", "u_matrix_mem0", "u_matrix_mem1", "u_matrix_mem1", "u_coef_mem", "u_coef_mem"
  };
  localparam string PIN [PINS] = '{
    "ce", "ce", "ce", "ce", "ce", "ce", "ren", "wen", "ren", "wen", "ce", "ren", "wen", "ren", "wen", "ren", "wen"
  };

  logic [PINS-1:0] enables;

  // each filter design's start and end, for the power window over the last one
  logic designing = 1'b0;
  always @(posedge clk) begin
    if (design_running === 1'b1 && !designing) begin
      $display("probe design starts at %0.3f ns", $realtime);
    end else if (design_running !== 1'b1 && designing) begin
      $display("probe design ends at %0.3f ns", $realtime);
    end
    designing <= (design_running === 1'b1);
  end
  longint enabled [PINS];
  longint cycles = 0;

  assign enables = {coefm_wen, coefm_ren, mtx_wen[1], mtx_ren[1], mtx_wen[0], mtx_ren[0], table_ce,
                    hist_wen, hist_ren, acc_wen, acc_ren, sym_ce};

  initial begin
    for (int p = 0; p < PINS; p++) begin
      enabled[p] = 0;
    end
  end

  always @(posedge clk) begin
    cycles++;
    for (int p = 0; p < PINS; p++) begin
      if (enables[p] === 1'b1) begin
        enabled[p]++;
      end
    end
  end

  // stream digests; +probe_flip=N inverts bit 0 of the Nth coefficient word as recorded here,
  // which must make the comparison fail
  longint coef_words = 0;
  longint rpt_words = 0;
  logic [63:0] coef_sum = '0;
  logic [63:0] rpt_sum = '0;
  longint flip_word = -1;
  logic [63:0] coef_word;

  initial begin
    void'($value$plusargs("probe_flip=%d", flip_word));
  end

  function automatic logic [63:0] fold(logic [63:0] sum, logic [63:0] word, logic last);
    return ((sum ^ word) * 64'h0000_0100_0000_01b3) ^ {63'd0, last};
  endfunction

  always @(posedge clk) begin
    if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      coef_word = coef_data ^ {63'd0, coef_words == flip_word};
      $display("probe coef %0d %0d %h", coef_words, coef_last, coef_word);
      coef_sum = fold(coef_sum, coef_word, coef_last);
      coef_words++;
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      $display("probe rpt %0d %0d %h", rpt_words, rpt_last, rpt_data);
      rpt_sum = fold(rpt_sum, rpt_data, rpt_last);
      rpt_words++;
    end
  end

  final begin
    $display("probe cycles %0d", cycles);
    for (int p = 0; p < PINS; p++) begin
      $display("probe enabled %s %s %0d", INSTANCE[p], PIN[p], enabled[p]);
    end
    $display("probe digest coef %0d %h", coef_words, coef_sum);
    $display("probe digest rpt %0d %h", rpt_words, rpt_sum);
  end

endmodule
