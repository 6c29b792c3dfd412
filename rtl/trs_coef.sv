module trs_coef
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cw_valid,
  input  logic [5:0] cw_addr,
  input  logic [63:0] cw_data,
  input  logic commit_req,
  output logic commit_done,
  output logic filters_valid,
  output logic coef_valid,
  input  logic coef_ready,
  output logic [63:0] coef_data,
  output logic coef_last,
  output logic mem_ren,
  output logic [6:0] mem_raddr,
  input  logic [63:0] mem_rdata,
  output logic mem_wen,
  output logic [6:0] mem_waddr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask
);

  // the solver writes the bank that is not being sent
  logic send_bank;

  // solver writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wen <= 1'b0;
      mem_waddr <= '0;
      mem_wdata <= '0;
    end else begin
      mem_wen <= cw_valid;
      if (cw_valid) begin
        mem_waddr <= {!send_bank, cw_addr};
        mem_wdata <= cw_data;
      end
    end
  end

  // every write covers the whole word, and a constant net never switches
  assign mem_wmask = '1;

  // stream read pointer
  logic [5:0] read_index;
  logic reading;
  logic read_pending;
  logic pending_last;
  logic read_last;
  logic [2:0] occupancy;
  logic issue;
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;

  // words in the output and skid registers or on their way there
  assign occupancy = 3'(coef_valid) + 3'(skid_valid) + 3'(mem_ren) + 3'(read_pending);
  assign issue = reading && (occupancy <= 3'd1);

  // commit once the previous set has left whole and the last write is in
  logic commit_waiting;
  logic stream_idle;
  logic commit;

  assign stream_idle = !reading && !mem_ren && !read_pending && !coef_valid && !skid_valid;
  assign commit = commit_waiting && stream_idle && !mem_wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_bank <= 1'b0;
      commit_waiting <= 1'b0;
      commit_done <= 1'b0;
      filters_valid <= 1'b0;
    end else begin
      commit_done <= commit;
      if (commit) begin
        send_bank <= !send_bank;
        commit_waiting <= 1'b0;
        filters_valid <= 1'b1;
      end else if (commit_req) begin
        commit_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
      mem_ren <= 1'b0;
      mem_raddr <= '0;
      read_last <= 1'b0;
      read_pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      if (commit) begin
        reading <= 1'b1;
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index + 6'd1;
        if (read_index == 6'(COEF_WORDS - 1)) begin
          reading <= 1'b0;
        end
      end
      mem_ren <= issue;
      if (issue) begin
        mem_raddr <= {send_bank, read_index};
        read_last <= (read_index == 6'(COEF_WORDS - 1));
      end
      read_pending <= mem_ren;
      pending_last <= read_last;
    end
  end

  // output and skid registers take the read data straight from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_data <= '0;
      coef_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (!coef_valid || coef_ready) begin
        coef_valid <= skid_valid || read_pending;
        if (skid_valid) begin
          coef_data <= skid_data;
          coef_last <= skid_last;
        end else if (read_pending) begin
          coef_data <= mem_rdata;
          coef_last <= pending_last;
        end
        skid_valid <= 1'b0;
      end else if (read_pending) begin
        skid_valid <= 1'b1;
        skid_data <= mem_rdata;
        skid_last <= pending_last;
      end
    end
  end

endmodule
