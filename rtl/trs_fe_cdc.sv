module trs_fe_cdc
  import trs_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk_fe,
  input  logic clk_core,
  input  logic rst_fe_n,
  input  logic rst_core_n,
  input  logic test_enable,
  input  logic fe_valid,
  output logic fe_ready,
  input  logic [95:0] fe_data,
  input  logic fe_last,
  output logic out_valid,
  input  logic out_ready,
  output logic [95:0] out_data,
  output logic out_last,
  output logic out_first,
  output logic out_abort
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = 98;
  localparam logic [ADDR_BITS:0] ROOM_FOR_TWO = (ADDR_BITS + 1)'(DEPTH - 2);
  localparam logic [ADDR_BITS:0] ROOM_FOR_ONE = (ADDR_BITS + 1)'(DEPTH - 1);

  typedef enum logic [2:0] {
    FE_RUN,
    FE_STOP,
    FE_CLEAR,
    FE_RELEASE,
    FE_RELEASE_RESET
  } fe_state_t;

  // fifo storage, written in clk_fe and read in clk_core
  logic [WORD_BITS-1:0] memory [DEPTH];

  // clk_fe registers
  fe_state_t            fe_state;
  fe_state_t            fe_state_next;
  logic                 fe_stop;
  logic                 fe_cut;
  logic                 in_valid;
  logic [95:0]          in_data;
  logic                 in_last;
  logic                 in_first;
  logic                 first_next;
  logic [ADDR_BITS:0]   write_pointer;
  logic [ADDR_BITS:0]   write_gray;

  // clk_core registers
  logic                 core_ack;
  logic                 core_req;
  logic                 core_cut;
  logic                 abort_owed;
  logic [ADDR_BITS:0]   read_pointer;
  logic [ADDR_BITS:0]   read_gray;

  // synchronizer outputs
  logic [ADDR_BITS:0]   read_gray_fe;
  logic                 core_ack_fe;
  logic                 core_req_fe;
  logic [ADDR_BITS:0]   write_gray_core;
  logic                 fe_stop_core;
  logic                 fe_cut_core;

  // the core reset also reaches clk_fe through a reset synchronizer, so that
  // fe_ready falls at the first clk_fe edge of a core reset
  logic core_reset_fe_n;

  trs_reset_sync u_core_reset_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_core_n),
    .test_mode (test_enable),
    .rst_out_n (core_reset_fe_n)
  );

  // crossings into clk_fe
  trs_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_gray_sync (
    .clk (clk_fe),
    .d   (read_gray),
    .q   (read_gray_fe)
  );

  trs_sync u_core_ack_sync (
    .clk (clk_fe),
    .d   (core_ack),
    .q   (core_ack_fe)
  );

  trs_sync u_core_req_sync (
    .clk (clk_fe),
    .d   (core_req),
    .q   (core_req_fe)
  );

  // crossings into clk_core
  trs_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  trs_sync u_fe_stop_sync (
    .clk (clk_core),
    .d   (fe_stop),
    .q   (fe_stop_core)
  );

  trs_sync u_fe_cut_sync (
    .clk (clk_core),
    .d   (fe_cut),
    .q   (fe_cut_core)
  );

  // clk_fe bridge
  logic fe_accept;
  logic fe_write;
  logic fe_clear;

  assign fe_accept = fe_valid & fe_ready;
  assign fe_write = rst_fe_n & in_valid & (fe_state == FE_RUN);
  assign fe_clear = ((fe_state == FE_STOP) & core_ack_fe) | (fe_state == FE_RELEASE_RESET);

  always_comb begin
    fe_state_next = fe_state;
    case (fe_state)
      FE_RUN: begin
        if (core_req_fe) begin
          fe_state_next = FE_STOP;
        end
      end
      FE_STOP: begin
        if (core_ack_fe) begin
          fe_state_next = FE_CLEAR;
        end
      end
      FE_CLEAR: begin
        if ((read_gray_fe == '0) & ~core_req_fe) begin
          fe_state_next = FE_RELEASE;
        end
      end
      FE_RELEASE: begin
        if (~core_ack_fe & core_req_fe) begin
          fe_state_next = FE_STOP;
        end else if (~core_ack_fe) begin
          fe_state_next = FE_RUN;
        end
      end
      FE_RELEASE_RESET: begin
        if (~core_ack_fe) begin
          fe_state_next = FE_STOP;
        end
      end
      default: begin
        fe_state_next = FE_STOP;
      end
    endcase
  end

  // the stop request rises only while the acknowledge is seen low, or the
  // core could take the last acknowledge for the new request. a reset that
  // comes while it is still high waits in FE_RELEASE_RESET, where the write
  // pointer is already clear except after power-up and is cleared again.
  always_ff @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      if (fe_stop) begin
        fe_state <= FE_STOP;
        fe_stop <= 1'b1;
      end else if (core_ack_fe) begin
        fe_state <= FE_RELEASE_RESET;
        fe_stop <= 1'b0;
      end else begin
        fe_state <= FE_STOP;
        fe_stop <= 1'b1;
      end
    end else begin
      fe_state <= fe_state_next;
      fe_stop <= (fe_state_next == FE_STOP) | (fe_state_next == FE_CLEAR);
    end
  end

  // a reset that waits for the last acknowledge raises its cut mark only
  // after that, so the sequence then ending does not report it
  always_ff @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      if (fe_stop | ~core_ack_fe) begin
        fe_cut <= 1'b1;
      end
    end else if (fe_state == FE_RELEASE_RESET && ~core_ack_fe) begin
      fe_cut <= 1'b1;
    end else if (fe_state == FE_RELEASE && ~core_ack_fe) begin
      fe_cut <= 1'b0;
    end
  end

  // input register
  always_ff @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_accept;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (fe_accept) begin
      in_data <= fe_data;
      in_last <= fe_last;
      in_first <= first_next;
    end
  end

  // first-beat mark
  always_ff @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      first_next <= 1'b1;
    end else if (fe_accept) begin
      first_next <= fe_last;
    end
  end

  // write side
  logic [ADDR_BITS:0] write_pointer_step;

  assign write_pointer_step = write_pointer + 1'b1;

  // the pointers have no reset. the bridge clears them once both sides have
  // stopped, so the far side never compares a pointer that jumped.
  always_ff @(posedge clk_fe) begin
    if (fe_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fe_write) begin
      write_pointer <= write_pointer_step;
      write_gray <= write_pointer_step ^ (write_pointer_step >> 1);
    end
  end

  always_ff @(posedge clk_fe) begin
    if (fe_write) begin
      memory[write_pointer[ADDR_BITS-1:0]] <= {in_first, in_last, in_data};
    end
  end

  // space for the input register and one more word
  logic [ADDR_BITS:0] read_pointer_fe;
  logic [ADDR_BITS:0] write_pointer_next;
  logic [ADDR_BITS:0] fill;

  always_comb begin
    read_pointer_fe[ADDR_BITS] = read_gray_fe[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      read_pointer_fe[i] = read_pointer_fe[i+1] ^ read_gray_fe[i];
    end
  end

  assign write_pointer_next = fe_write ? write_pointer_step : write_pointer;
  assign fill = write_pointer_next - read_pointer_fe;

  always_ff @(posedge clk_fe) begin
    if (!rst_fe_n || !core_reset_fe_n) begin
      fe_ready <= 1'b0;
    end else if (fe_state_next != FE_RUN) begin
      fe_ready <= 1'b0;
    end else if (fe_accept) begin
      fe_ready <= fill <= ROOM_FOR_TWO;
    end else begin
      fe_ready <= fill <= ROOM_FOR_ONE;
    end
  end

  // clk_core bridge
  logic core_release;
  logic fifo_empty;
  logic core_read;

  assign core_release = rst_core_n & core_ack & ~fe_stop_core & (write_gray_core == '0);
  assign fifo_empty = read_gray == write_gray_core;
  assign core_read = rst_core_n & ~core_ack & ~core_req & ~fe_stop_core & ~fifo_empty & (~out_valid | out_ready);

  // the acknowledge has no reset and holds while the core is in reset. a
  // reset value would end a sequence that the front end is still in.
  always_ff @(posedge clk_core) begin
    if (rst_core_n & fe_stop_core) begin
      core_ack <= 1'b1;
    end else if (core_release) begin
      core_ack <= 1'b0;
    end
  end

  // a core reset asks for a sequence and is served once a stop is seen
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_req <= 1'b1;
    end else if (fe_stop_core) begin
      core_req <= 1'b0;
    end
  end

  // abort only for a front-end reset that the core did not share. a release
  // while the core's own request is still open ends an older sequence.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_cut <= 1'b1;
      abort_owed <= 1'b0;
      out_abort <= 1'b0;
    end else if (core_release & ~core_req) begin
      core_cut <= 1'b0;
      abort_owed <= 1'b0;
      out_abort <= (abort_owed | fe_cut_core) & ~core_cut;
    end else begin
      abort_owed <= abort_owed | (core_ack & fe_cut_core);
      out_abort <= 1'b0;
    end
  end

  // read side
  logic [ADDR_BITS:0] read_pointer_step;

  assign read_pointer_step = read_pointer + 1'b1;

  always_ff @(posedge clk_core) begin
    if (fe_stop_core) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (core_read) begin
      read_pointer <= read_pointer_step;
      read_gray <= read_pointer_step ^ (read_pointer_step >> 1);
    end
  end

  // output register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else if (core_ack | core_req | fe_stop_core) begin
      out_valid <= 1'b0;
    end else if (core_read) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_read) begin
      {out_first, out_last, out_data} <= memory[read_pointer[ADDR_BITS-1:0]];
    end
  end

endmodule
