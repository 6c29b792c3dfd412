module trs_stream_sink
  import trs_tb_pkg::*;
#(
  parameter string NAME = "coef"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [63:0] data,
  input  logic        last
);

  int stall_percent = 0;
  int stall_left = 0;
  tb_random rng;
  longint transfers = 0;

  int reset_edges = 0;
  int running_edges = 0;
  bit reset_seen = 1'b1;
  bit released = 1'b0;
  bit pending = 1'b0;
  logic [63:0] pending_data = '0;
  logic pending_last = 1'b0;

  initial begin
    rng = new(1, 21);
    ready = 1'b1;
  end

  function automatic void configure(int percent, int seed, int stream);
    stall_percent = percent;
    rng = new(seed, stream);
  endfunction

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    running_edges = rst_n ? running_edges + 1 : 0;

    // the first edge after an asynchronous assertion still shows the old valid, and at
    // power-on the reset has no falling edge, so it acts one edge later
    if (rst_n) released = 1'b1;
    if (reset_edges >= (released ? 2 : 3) && valid !== 1'b0) begin
      fail($sformatf("%s_valid is not low %0d clk_core edges into rst_core_n", NAME, reset_edges));
    end
    if (running_edges >= 3) begin
      if ($isunknown(valid)) fail($sformatf("%s_valid is unknown", NAME));
      else if (valid && $isunknown({data, last})) fail($sformatf("%s_data or %s_last is unknown while valid", NAME, NAME));
    end

    // a word once offered stays until it moves
    if (pending && rst_n && !reset_seen) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s_valid fell before word %h was accepted", NAME, pending_data));
      end else if (data !== pending_data || last !== pending_last) begin
        fail($sformatf("%s word changed while stalled: %h last %b became %h last %b",
                       NAME, pending_data, pending_last, data, last));
      end
    end
    pending = rst_n && valid === 1'b1 && !ready;
    pending_data = data;
    pending_last = last;
    reset_seen = !rst_n;
    if (rst_n && valid === 1'b1 && ready) transfers++;

    // ready for the next cycle
    if (stall_percent == 0) begin
      ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      ready <= 1'b0;
    end else if (rng.chance(stall_percent)) begin
      stall_left = rng.range(1, STALL_RUN_MAX) - 1;
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

endmodule
