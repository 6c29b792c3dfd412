module trs_chol_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mat_go,
  input  logic       mat_size,
  input  logic       rhs_wr_valid,
  input  logic       rhs_wr_vec,
  input  logic       rhs_go,
  input  logic       rhs_go_vec,
  input  logic [6:0] rhs_go_tap,
  output logic [1:0] rhs_free,
  output logic       chol_idle,
  input  logic       sending,
  input  logic       entry_written,
  input  logic [3:0] entry_row,
  input  logic [3:0] entry_col,
  input  logic       pop_factor,
  input  logic       pop_vector,
  input  logic       pop_vec,
  input  logic       recip_done,
  input  logic [3:0] recip_column,
  input  logic       solved,
  input  logic       solved_vec,
  output logic       slot_valid,
  output logic       slot_mem,
  output logic       slot_a_const,
  output logic [1:0] slot_b_src,
  output logic [3:0] slot_b_index,
  output logic       slot_b_vec,
  output logic       slot_conj_a,
  output logic       slot_conj_b,
  output logic       slot_row_load,
  output logic       slot_r_capture,
  output logic       slot_last,
  output logic [1:0] slot_kind,
  output logic [3:0] slot_row,
  output logic [3:0] slot_col,
  output logic       slot_vec,
  output logic [1:0] mtx_ren,
  output logic [9:0] mtx_raddr,
  output logic       send_valid,
  output logic       send_vec,
  output logic [2:0] send_word,
  output logic [5:0] send_addr,
  output logic [3:0] last_index
);

  localparam logic [1:0] KIND_PIVOT = 2'd0;
  localparam logic [1:0] KIND_FACTOR = 2'd1;
  localparam logic [1:0] KIND_FORWARD = 2'd2;
  localparam logic [1:0] KIND_BACK = 2'd3;

  localparam logic [1:0] B_RAM = 2'd0;
  localparam logic [1:0] B_ROW = 2'd1;
  localparam logic [1:0] B_VECTOR = 2'd2;

  localparam logic [2:0] VEC_FREE = 3'd0;
  localparam logic [2:0] VEC_HELD = 3'd1;
  localparam logic [2:0] VEC_LAUNCHED = 3'd2;
  localparam logic [2:0] VEC_SOLVE = 3'd3;
  localparam logic [2:0] VEC_SEND = 3'd4;

  localparam int CREDITS = 4;

  // matrix size
  logic       size_ten;
  logic [3:0] size;
  logic [2:0] last_word;

  assign size = size_ten ? 4'd10 : 4'd4;
  assign last_index = size - 4'd1;
  assign last_word = size_ten ? 3'd4 : 3'd1;

  // factorization state
  logic       factor_run;
  logic       factor_busy;
  logic       factor_done;
  logic [3:0] factor_col;
  logic [3:0] factor_row;
  logic       written_valid;
  logic [3:0] written_col;
  logic [3:0] written_row;
  logic [2:0] outstanding;

  // vector state
  logic [2:0] vec_state [2];
  logic       vec_back [2];
  logic [3:0] vec_step [2];
  logic       vec_inflight [2];
  logic       vec_issued [2];
  logic [5:0] vec_tap [2];
  logic [2:0] vec_word [2];
  logic       first_launched;
  logic       last_vec;

  // job in progress
  logic       job_active;
  logic [1:0] job_kind;
  logic [3:0] job_row;
  logic [3:0] job_col;
  logic       job_vec;
  logic [3:0] job_slot;
  logic [3:0] job_last_slot;

  // next job of each vector
  logic [1:0] next_kind [2];
  logic [3:0] next_last_slot [2];
  logic       candidate [2];
  logic       settled [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      next_kind[v] = vec_back[v] ? KIND_BACK : KIND_FORWARD;
      next_last_slot[v] = vec_back[v] ? last_index - vec_step[v] : vec_step[v];
      candidate[v] = vec_state[v] == VEC_SOLVE && !vec_issued[v];
      settled[v] = candidate[v] && !vec_inflight[v];
    end
  end

  // next vector: one with no result pending first, then the other vector before the same one
  logic pick_valid;
  logic pick;

  always_comb begin
    if (settled[!last_vec]) begin
      pick_valid = 1'b1;
      pick = !last_vec;
    end else if (settled[last_vec]) begin
      pick_valid = 1'b1;
      pick = last_vec;
    end else if (candidate[!last_vec] && next_last_slot[!last_vec] != 4'd0) begin
      pick_valid = 1'b1;
      pick = !last_vec;
    end else if (candidate[last_vec] && next_last_slot[last_vec] != 4'd0) begin
      pick_valid = 1'b1;
      pick = last_vec;
    end else begin
      pick_valid = 1'b0;
      pick = 1'b0;
    end
  end

  // current job
  logic       current_valid;
  logic [1:0] current_kind;
  logic [3:0] current_row;
  logic [3:0] current_col;
  logic       current_vec;
  logic [3:0] current_slot;
  logic [3:0] current_last_slot;

  always_comb begin
    if (job_active) begin
      current_valid = 1'b1;
      current_kind = job_kind;
      current_row = job_row;
      current_col = job_col;
      current_vec = job_vec;
      current_slot = job_slot;
      current_last_slot = job_last_slot;
    end else if (factor_run) begin
      current_valid = 1'b1;
      current_kind = factor_row == factor_col ? KIND_PIVOT : KIND_FACTOR;
      current_row = factor_row;
      current_col = factor_col;
      current_vec = 1'b0;
      current_slot = 4'd0;
      current_last_slot = factor_col;
    end else begin
      current_valid = pick_valid;
      current_kind = next_kind[pick];
      current_row = vec_step[pick];
      current_col = 4'd0;
      current_vec = pick;
      current_slot = 4'd0;
      current_last_slot = next_last_slot[pick];
    end
  end

  // operands of the slot
  logic       first;
  logic       solving;
  logic       last;
  logic [3:0] read_row;
  logic [3:0] read_col;
  logic [3:0] term_index;
  logic [5:0] read_word;

  assign first = current_slot == 4'd0;
  assign solving = current_kind == KIND_FORWARD || current_kind == KIND_BACK;
  assign last = current_slot == current_last_slot;
  assign term_index = current_kind == KIND_BACK ? size - current_slot : current_slot - 4'd1;

  always_comb begin
    if (first) begin
      read_row = current_row;
      read_col = solving ? current_row : current_col;
    end else if (current_kind == KIND_BACK) begin
      read_row = term_index;
      read_col = current_row;
    end else begin
      read_row = current_row;
      read_col = term_index;
    end
  end

  trs_chol_address u_read_address (
    .row  (read_row),
    .col  (read_col),
    .word (read_word)
  );

  // a term of the factorization reads an entry of L, which must be at the write port or written
  logic entry_ready;
  logic go;

  assign entry_ready = written_valid && (read_col < written_col || (read_col == written_col && read_row <= written_row));

  always_comb begin
    if (!current_valid) begin
      go = 1'b0;
    end else if (solving) begin
      go = !last || !vec_inflight[current_vec];
    end else if (first) begin
      go = current_kind == KIND_PIVOT || outstanding != 3'(CREDITS);
    end else begin
      go = entry_ready;
    end
  end

  // slot registers, the read port among them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      mtx_ren <= '0;
    end else begin
      slot_valid <= go;
      mtx_ren <= {go && read_col[0], go && !read_col[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      mtx_raddr <= {read_word[4:0], read_word[4:0]};
      slot_mem <= read_col[0];
      slot_a_const <= first;
      slot_b_src <= first ? (solving ? B_VECTOR : B_RAM) : current_kind == KIND_PIVOT ? B_RAM : current_kind == KIND_FACTOR ? B_ROW : B_VECTOR;
      slot_b_index <= first ? current_row : term_index;
      slot_b_vec <= current_vec;
      slot_conj_a <= !first && current_kind == KIND_BACK;
      slot_conj_b <= !first && !solving;
      slot_row_load <= !first && current_kind == KIND_PIVOT;
      slot_r_capture <= first && solving;
      slot_last <= last;
      slot_kind <= current_kind;
      slot_row <= current_row;
      slot_col <= current_col;
      slot_vec <= current_vec;
    end
  end

  matrix_read_address: assert property (@(posedge clk) disable iff (!rst_n) !go || read_word < 6'd32);

  // job progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
    end else if (go) begin
      job_active <= !last;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      job_kind <= current_kind;
      job_row <= current_row;
      job_col <= current_col;
      job_vec <= current_vec;
      job_slot <= current_slot + 4'd1;
      job_last_slot <= current_last_slot;
    end
  end

  // factorization order: each column's pivot, then its rows below
  logic factor_job_done;

  assign factor_job_done = go && last && !solving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_ten <= 1'b1;
      factor_run <= 1'b0;
      factor_busy <= 1'b0;
      factor_done <= 1'b0;
      factor_col <= '0;
      factor_row <= '0;
    end else if (mat_go) begin
      size_ten <= !mat_size;
      factor_run <= 1'b1;
      factor_busy <= 1'b1;
      factor_done <= 1'b0;
      factor_col <= '0;
      factor_row <= '0;
    end else begin
      if (factor_job_done) begin
        if (factor_row != last_index) begin
          factor_row <= factor_row + 4'd1;
        end else if (factor_col != last_index) begin
          factor_col <= factor_col + 4'd1;
          factor_row <= factor_col + 4'd1;
        end else begin
          factor_run <= 1'b0;
        end
      end
      if (recip_done && recip_column == last_index && factor_busy) begin
        factor_busy <= 1'b0;
        factor_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mat_go) begin
      written_valid <= 1'b0;
    end else if (entry_written) begin
      written_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_written) begin
      written_col <= entry_col;
      written_row <= entry_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, go && first && current_kind == KIND_FACTOR} - {2'd0, pop_factor};
    end
  end

  // vectors
  logic both_start;

  assign both_start = factor_done && vec_state[0] == VEC_LAUNCHED && vec_state[1] == VEC_LAUNCHED;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!rst_n) begin
        vec_state[v] <= VEC_FREE;
        vec_inflight[v] <= 1'b0;
      end else begin
        case (vec_state[v])
          VEC_FREE, VEC_HELD: begin
            if (rhs_go && rhs_go_vec == 1'(v)) begin
              vec_state[v] <= VEC_LAUNCHED;
            end else if (rhs_wr_valid && rhs_wr_vec == 1'(v)) begin
              vec_state[v] <= VEC_HELD;
            end
          end
          VEC_LAUNCHED: begin
            if (factor_done) begin
              vec_state[v] <= VEC_SOLVE;
            end
          end
          VEC_SOLVE: begin
            if (solved && solved_vec == 1'(v)) begin
              vec_state[v] <= VEC_SEND;
            end
          end
          default: begin
            if (send_vec == 1'(v) && vec_word[v] == last_word) begin
              vec_state[v] <= VEC_FREE;
            end
          end
        endcase
        if (go && last && solving && current_vec == 1'(v)) begin
          vec_inflight[v] <= 1'b1;
        end else if (pop_vector && pop_vec == 1'(v)) begin
          vec_inflight[v] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (vec_state[v] == VEC_LAUNCHED) begin
        vec_back[v] <= 1'b0;
        vec_step[v] <= '0;
        vec_issued[v] <= 1'b0;
      end else if (go && last && solving && current_vec == 1'(v)) begin
        if (!vec_back[v] && vec_step[v] == last_index) begin
          vec_back[v] <= 1'b1;
        end else if (!vec_back[v]) begin
          vec_step[v] <= vec_step[v] + 4'd1;
        end else if (vec_step[v] == 4'd0) begin
          vec_issued[v] <= 1'b1;
        end else begin
          vec_step[v] <= vec_step[v] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (rhs_go && rhs_go_vec == 1'(v)) begin
        vec_tap[v] <= rhs_go_tap[6:1];
      end
      if (vec_state[v] != VEC_SEND) begin
        vec_word[v] <= '0;
      end else if (send_vec == 1'(v)) begin
        vec_word[v] <= vec_word[v] + 3'd1;
      end
    end
  end

  // launch order decides which vector takes the first job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_launched <= 1'b0;
      last_vec <= 1'b0;
    end else begin
      if (rhs_go && vec_state[!rhs_go_vec] != VEC_LAUNCHED) begin
        first_launched <= rhs_go_vec;
      end
      if (both_start) begin
        last_vec <= !first_launched;
      end else if (factor_done && vec_state[0] == VEC_LAUNCHED) begin
        last_vec <= 1'b1;
      end else if (factor_done && vec_state[1] == VEC_LAUNCHED) begin
        last_vec <= 1'b0;
      end else if (go && last && solving) begin
        last_vec <= current_vec;
      end
    end
  end

  // tap words, one a cycle
  assign send_valid = vec_state[0] == VEC_SEND || vec_state[1] == VEC_SEND;
  assign send_vec = vec_state[0] != VEC_SEND;
  assign send_word = vec_word[send_vec];
  assign send_addr = vec_tap[send_vec] + {3'd0, vec_word[send_vec]};

  // status
  logic busy [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      busy[v] = vec_state[v] != VEC_FREE && vec_state[v] != VEC_HELD;
      rhs_free[v] = vec_state[v] == VEC_FREE;
    end
  end

  assign chol_idle = !factor_busy && !busy[0] && !busy[1] && !sending;

endmodule
