module trs_report
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic br_valid,
  output logic br_ready,
  input  logic [7:0] br_flags,
  input  logic [15:0] burst_count,
  input  logic [7:0] doppler_code,
  input  logic [7:0] delay_code,
  input  logic [15:0] mean_doppler,
  input  logic [15:0] noise,
  input  logic [15:0] dropped_count,
  input  logic [15:0] sequence_error_count,
  input  logic [15:0] clamp_count,
  input  logic [15:0] low_power_count,
  input  logic rb_valid,
  output logic rb_ready,
  input  logic [7:0] rb_addr,
  input  logic [31:0] rb_data,
  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [63:0] rpt_data,
  output logic rpt_last
);

  localparam int DEPTH = 2;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic is_burst;
    logic [7:0] flags;
    logic [15:0] burst_count;
    logic [7:0] doppler_code;
    logic [7:0] delay_code;
    logic [15:0] mean_doppler;
    logic [15:0] noise;
    logic [15:0] dropped_count;
    logic [15:0] sequence_error_count;
    logic [15:0] clamp_count;
    logic [15:0] low_power_count;
  } packet_t;

  // a readback keeps its address and value in the counter fields
  packet_t entries [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0] count;

  packet_t burst_entry;
  packet_t readback_entry;

  always_comb begin
    burst_entry.is_burst = 1'b1;
    burst_entry.flags = br_flags;
    burst_entry.burst_count = burst_count;
    burst_entry.doppler_code = doppler_code;
    burst_entry.delay_code = delay_code;
    burst_entry.mean_doppler = mean_doppler;
    burst_entry.noise = noise;
    burst_entry.dropped_count = dropped_count;
    burst_entry.sequence_error_count = sequence_error_count;
    burst_entry.clamp_count = clamp_count;
    burst_entry.low_power_count = low_power_count;
  end

  always_comb begin
    readback_entry = '0;
    readback_entry.sequence_error_count = {8'b0, rb_addr};
    readback_entry.clamp_count = rb_data[31:16];
    readback_entry.low_power_count = rb_data[15:0];
  end

  logic burst_push;
  logic readback_push;
  logic pop;

  assign br_ready = (count < (INDEX_BITS+1)'(DEPTH));
  assign rb_ready = (count + (INDEX_BITS+1)'(br_valid) < (INDEX_BITS+1)'(DEPTH));
  assign burst_push = br_valid && br_ready;
  assign readback_push = rb_valid && rb_ready;

  // a burst report goes ahead of a readback of the same cycle
  always_ff @(posedge clk) begin
    if (burst_push) begin
      entries[tail] <= burst_entry;
    end
    if (readback_push) begin
      entries[burst_push ? tail + 1'b1 : tail] <= readback_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail + INDEX_BITS'(burst_push) + INDEX_BITS'(readback_push);
      head <= head + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(burst_push) + (INDEX_BITS+1)'(readback_push) - (INDEX_BITS+1)'(pop);
    end
  end

  // word of the head packet
  packet_t head_entry;
  logic [1:0] word_index;
  logic [63:0] word;
  logic word_last;

  assign head_entry = entries[head];

  always_comb begin
    if (!head_entry.is_burst) begin
      word = {RPT_READBACK, head_entry.sequence_error_count[7:0], 16'b0, head_entry.clamp_count, head_entry.low_power_count};
    end else begin
      case (word_index)
        2'd0: word = {RPT_BURST, 8'b0, head_entry.flags, 8'b0, head_entry.burst_count, 16'b0};
        2'd1: word = {8'b0, head_entry.doppler_code, 8'b0, head_entry.delay_code, head_entry.mean_doppler, head_entry.noise};
        default: word = {head_entry.dropped_count, head_entry.sequence_error_count, head_entry.clamp_count, head_entry.low_power_count};
      endcase
    end
  end

  assign word_last = !head_entry.is_burst || (word_index == 2'd2);

  // output and skid registers, the only ones that rpt_ready reaches
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;
  logic send;

  assign send = (count != '0) && !skid_valid;
  assign pop = send && word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (send) begin
      word_index <= word_last ? 2'd0 : word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      rpt_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (!rpt_valid || rpt_ready) begin
        rpt_valid <= skid_valid || send;
        if (skid_valid) begin
          rpt_data <= skid_data;
          rpt_last <= skid_last;
        end else if (send) begin
          rpt_data <= word;
          rpt_last <= word_last;
        end
        skid_valid <= 1'b0;
      end else if (send) begin
        skid_valid <= 1'b1;
        skid_data <= word;
        skid_last <= word_last;
      end
    end
  end

endmodule
