module trs_ctrl
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ev_burst_start,
  input  logic ev_last_header,
  input  logic ev_symbol_first,
  input  logic ev_symbol_end,
  input  logic [1:0] ev_symbol_pos,
  input  logic ev_burst_cancel,
  input  logic ev_dropped,
  input  logic ev_sequence_error,
  input  logic ev_products_done,
  input  logic ev_symbol_flushed,
  input  logic [1:0] ev_flushed_pos,
  input  logic table_valid,
  input  logic change_pending,
  output logic apply_shadow,
  output logic hold_table,
  output logic hold_burst,
  output logic fold_start,
  input  logic fold_done,
  output logic spread_start,
  input  logic spread_done,
  input  logic spread_low_power,
  output logic cov_start,
  input  logic cov_done,
  input  logic clamp_event,
  output logic commit_req,
  input  logic commit_done,
  output logic br_valid,
  input  logic br_ready,
  output logic [7:0] br_flags,
  output logic burst_open,
  output logic design_running,
  output logic [15:0] burst_count,
  output logic [15:0] dropped_count,
  output logic [15:0] sequence_error_count,
  output logic [15:0] clamp_count,
  output logic [15:0] low_power_count,
  output logic [15:0] symbol_cycles,
  output logic [15:0] filter_cycles
);

  localparam int BURST_SLOTS = 4;
  localparam int SYMBOL_SLOTS = 8;

  // the parser's events come one cycle after the word left the FIFO, so a
  // cycle count that starts on an event starts at 2 in the following cycle
  localparam logic [15:0] FIRST_AGE = 16'd2;

  // saturating increments
  logic [15:0] burst_count_up;
  logic [15:0] low_power_up;
  logic [15:0] dropped_up;
  logic [15:0] sequence_error_up;
  logic [15:0] clamp_up;

  assign burst_count_up = burst_count + 16'(burst_count != '1);
  assign low_power_up = low_power_count + 16'(low_power_count != '1);
  assign dropped_up = dropped_count + 16'(dropped_count != '1);
  assign sequence_error_up = sequence_error_count + 16'(sequence_error_count != '1);
  assign clamp_up = clamp_count + 16'(clamp_count != '1);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    FOLD,
    SPREAD,
    COV,
    COMMIT,
    REPORT
  } phase_t;

  phase_t phase;

  // open burst
  logic open_last;
  logic push_complete;
  logic push_cancel;

  assign push_complete = ev_symbol_end && (ev_symbol_pos == 2'd3);
  assign push_cancel = ev_burst_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      open_last <= 1'b0;
    end else if (ev_burst_start) begin
      burst_open <= 1'b1;
      open_last <= 1'b0;
    end else if (push_complete || push_cancel) begin
      burst_open <= 1'b0;
      open_last <= 1'b0;
    end else if (ev_last_header) begin
      open_last <= 1'b1;
    end
  end

  // bursts that have ended but not yet reached their design-done event, in order
  logic slot_valid [BURST_SLOTS];
  logic slot_complete [BURST_SLOTS];
  logic slot_last [BURST_SLOTS];
  logic [15:0] slot_age [BURST_SLOTS];
  logic [1:0] burst_head;
  logic [1:0] burst_tail;
  logic [2:0] burst_queued;
  logic burst_push;
  logic burst_pop;

  assign burst_push = push_complete || push_cancel;
  assign burst_pop = (phase == REPORT) && br_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_head <= '0;
      burst_tail <= '0;
      burst_queued <= '0;
      for (int slot = 0; slot < BURST_SLOTS; slot++) begin
        slot_valid[slot] <= 1'b0;
        slot_complete[slot] <= 1'b0;
        slot_last[slot] <= 1'b0;
        slot_age[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < BURST_SLOTS; slot++) begin
        if (slot_valid[slot]) begin
          slot_age[slot] <= slot_age[slot] + 16'(slot_age[slot] != '1);
        end
      end
      if (burst_pop) begin
        slot_valid[burst_head] <= 1'b0;
      end
      if (burst_push) begin
        slot_valid[burst_tail] <= 1'b1;
        slot_complete[burst_tail] <= push_complete;
        slot_last[burst_tail] <= open_last || push_complete;
        slot_age[burst_tail] <= FIRST_AGE;
      end
      burst_head <= burst_head + 2'(burst_pop);
      burst_tail <= burst_tail + 2'(burst_push);
      burst_queued <= burst_queued + 3'(burst_push) - 3'(burst_pop);
    end
  end

  // holds
  logic table_user;
  logic complete_waiting;

  always_comb begin
    table_user = open_last;
    complete_waiting = 1'b0;
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      table_user = table_user || (slot_valid[slot] && slot_last[slot]);
      complete_waiting = complete_waiting || (slot_valid[slot] && slot_complete[slot]);
    end
  end

  assign hold_table = table_user;
  assign design_running = complete_waiting;

  // a new burst waits for the earlier ones while a change is pending, and
  // also while the queue has no room left for it
  assign hold_burst = (change_pending && ((burst_queued != '0) || open_last))
                    || ((burst_queued + 3'(burst_open)) >= 3'(BURST_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_shadow <= 1'b0;
    end else begin
      apply_shadow <= ev_burst_start;
    end
  end

  // lane flushes of position-3 symbols not yet folded
  logic [2:0] flushes_ready;
  logic flush_taken;

  assign flush_taken = (phase == FLUSH) && (flushes_ready != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushes_ready <= '0;
    end else begin
      flushes_ready <= flushes_ready + 3'(ev_symbol_flushed && (ev_flushed_pos == 2'd3)) - 3'(flush_taken);
    end
  end

  // sequencer for the oldest ended burst
  logic head_complete;
  logic clamp_seen;

  assign head_complete = slot_complete[burst_head];
  assign br_valid = (phase == REPORT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      fold_start <= 1'b0;
      spread_start <= 1'b0;
      cov_start <= 1'b0;
      commit_req <= 1'b0;
      br_flags <= '0;
      clamp_seen <= 1'b0;
      burst_count <= '0;
      low_power_count <= '0;
      filter_cycles <= '0;
    end else begin
      fold_start <= 1'b0;
      spread_start <= 1'b0;
      cov_start <= 1'b0;
      commit_req <= 1'b0;
      if (clamp_event) begin
        clamp_seen <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (burst_queued != '0) begin
            if (head_complete) begin
              phase <= FLUSH;
            end else begin
              phase <= REPORT;
              br_flags <= 8'(1 << FLAG_CANCELLED);
              burst_count <= burst_count_up;
            end
          end
        end

        FLUSH: begin
          if (flush_taken) begin
            phase <= FOLD;
            fold_start <= 1'b1;
          end
        end

        FOLD: begin
          if (fold_done) begin
            if (!table_valid) begin
              phase <= REPORT;
              br_flags <= 8'(1 << FLAG_TABLE_INVALID);
              burst_count <= burst_count_up;
            end else begin
              phase <= SPREAD;
              spread_start <= 1'b1;
            end
          end
        end

        SPREAD: begin
          if (spread_done) begin
            if (spread_low_power) begin
              phase <= REPORT;
              br_flags <= 8'(1 << FLAG_LOW_POWER);
              burst_count <= burst_count_up;
              low_power_count <= low_power_up;
            end else begin
              phase <= COV;
              cov_start <= 1'b1;
              clamp_seen <= 1'b0;
            end
          end
        end

        COV: begin
          if (cov_done) begin
            phase <= COMMIT;
            commit_req <= 1'b1;
          end
        end

        COMMIT: begin
          if (commit_done) begin
            phase <= REPORT;
            br_flags <= 8'(1 << FLAG_DESIGNED) | (clamp_seen ? 8'(1 << FLAG_CLAMPED) : 8'd0);
            burst_count <= burst_count_up;
            if (slot_age[burst_head] > filter_cycles) begin
              filter_cycles <= slot_age[burst_head];
            end
          end
        end

        REPORT: begin
          if (br_ready) begin
            phase <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // error and event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
      sequence_error_count <= '0;
      clamp_count <= '0;
    end else begin
      if (ev_dropped) begin
        dropped_count <= dropped_up;
      end
      if (ev_sequence_error) begin
        sequence_error_count <= sequence_error_up;
      end
      if (clamp_event) begin
        clamp_count <= clamp_up;
      end
    end
  end

  // symbol times, from the first payload word to the last product
  logic [15:0] arrival_age;
  logic [15:0] arrival_up;
  logic [15:0] symbol_age [SYMBOL_SLOTS];
  logic symbol_valid [SYMBOL_SLOTS];
  logic [2:0] symbol_head;
  logic [2:0] symbol_tail;
  logic [3:0] symbol_queued;
  logic symbol_push;
  logic symbol_pop;

  assign arrival_up = arrival_age + 16'(arrival_age != '1);
  assign symbol_push = ev_symbol_end && (symbol_queued != 4'(SYMBOL_SLOTS));
  assign symbol_pop = ev_products_done && (symbol_queued != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_age <= '0;
      symbol_head <= '0;
      symbol_tail <= '0;
      symbol_queued <= '0;
      symbol_cycles <= '0;
      for (int slot = 0; slot < SYMBOL_SLOTS; slot++) begin
        symbol_age[slot] <= '0;
        symbol_valid[slot] <= 1'b0;
      end
    end else begin
      arrival_age <= ev_symbol_first ? FIRST_AGE : arrival_up;
      for (int slot = 0; slot < SYMBOL_SLOTS; slot++) begin
        if (symbol_valid[slot]) begin
          symbol_age[slot] <= symbol_age[slot] + 16'(symbol_age[slot] != '1);
        end
      end
      if (symbol_pop) begin
        symbol_valid[symbol_head] <= 1'b0;
      end
      if (symbol_push) begin
        symbol_valid[symbol_tail] <= 1'b1;
        symbol_age[symbol_tail] <= arrival_up;
      end
      if (symbol_pop && (symbol_age[symbol_head] > symbol_cycles)) begin
        symbol_cycles <= symbol_age[symbol_head];
      end
      symbol_head <= symbol_head + 3'(symbol_pop);
      symbol_tail <= symbol_tail + 3'(symbol_push);
      symbol_queued <= symbol_queued + 4'(symbol_push) - 4'(symbol_pop);
    end
  end

endmodule
