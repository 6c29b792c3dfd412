module trs_input
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [95:0] in_data,
  input  logic in_last,
  input  logic in_first,
  input  logic in_abort,
  input  logic [8:0] num_rb,
  input  logic [8:0] next_num_rb,
  output logic cfg_wr_valid,
  output logic [7:0] cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  output logic rb_valid,
  input  logic rb_ready,
  output logic [7:0] rb_addr,
  output logic tbl_wr_valid,
  output logic [7:0] tbl_wr_addr,
  output logic [31:0] tbl_wr_data,
  output logic tbl_load_ok,
  output logic tbl_load_full,
  output logic tbl_load_bad,
  input  logic hold_table,
  input  logic hold_burst,
  output logic ev_burst_start,
  output logic ev_last_header,
  output logic ev_symbol_first,
  output logic ev_symbol_end,
  output logic [1:0] ev_symbol_pos,
  output logic ev_burst_cancel,
  output logic ev_dropped,
  output logic ev_sequence_error,
  output logic re_valid,
  input  logic re_ready,
  output logic [1:0] re_kind,
  output logic [95:0] re_data,
  output logic re_first,
  output logic [1:0] re_pos,
  output logic re_rb_valid,
  output logic [95:0] re_rb_avg,
  output logic pw_valid,
  input  logic pw_ready,
  output logic [2:0] pw_addr,
  output logic [35:0] pw_data,
  output logic pw_last,
  output logic [1:0] pw_pos
);

  localparam logic [1:0] KIND_RE = 2'd0;
  localparam logic [1:0] KIND_WHOLE = 2'd1;
  localparam logic [1:0] KIND_DROPPED = 2'd2;

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    WRITE,
    READ,
    TABLE,
    SYMBOL
  } mode_t;

  mode_t mode;

  // header fields
  logic [3:0] header_type;
  logic [1:0] header_pos;
  logic [9:0] header_length;
  logic [7:0] header_address;

  assign header_type = in_data[95:92];
  assign header_pos = in_data[91:90];
  assign header_length = in_data[89:80];
  assign header_address = in_data[79:72];

  // The active length is copied from each accepted position-0 header, whose
  // length becomes the active NUM_RB at the apply, so num_rb is not read here.
  logic [9:0] active_length;
  logic [9:0] next_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_length <= 10'(3 * MAX_RB);
    end else begin
      next_length <= 10'({next_num_rb, 1'b0}) + 10'(next_num_rb);
    end
  end

  // a position-0 header also waits two cycles after a register write, until
  // change_pending and next_num_rb show it
  logic write_settling;
  logic write_settled_late;

  assign write_settling = cfg_wr_valid || write_settled_late;

  // words taken this cycle
  logic end_pending;
  logic stream_ready;
  logic at_header;
  logic header_held;
  logic take;

  assign at_header = (mode == HEADER) || ((mode == DISCARD) && in_first);
  assign header_held = ((header_type == PKT_TABLE_LOAD) && hold_table)
                     || ((header_type == PKT_TRS) && (header_pos == 2'd0) && (hold_burst || write_settling));

  always_comb begin
    in_ready = 1'b0;
    if (!in_abort && !end_pending) begin
      if (at_header) begin
        in_ready = !header_held;
      end else begin
        case (mode)
          DISCARD: in_ready = 1'b1;
          WRITE: in_ready = 1'b1;
          TABLE: in_ready = 1'b1;
          SYMBOL: in_ready = stream_ready;
          default: in_ready = 1'b0;
        endcase
      end
    end
  end

  assign take = in_valid && in_ready;

  // header checks
  logic range_fits;
  logic burst_open;
  logic [1:0] next_pos;
  logic [9:0] expected_length;
  logic header_good;
  logic in_sequence;

  assign range_fits = ({3'b0, header_address} + {1'b0, header_length}) <= 11'd256;
  assign expected_length = (header_pos == 2'd0) ? next_length : active_length;
  assign in_sequence = (header_pos == 2'd0) || (burst_open && (header_pos == next_pos));

  always_comb begin
    case (header_type)
      PKT_TRS: header_good = (header_length == expected_length) && !in_last;
      PKT_CFG_WRITE: header_good = (header_length != '0) && range_fits && !in_last;
      PKT_CFG_READ: header_good = (header_length == '0) && in_last;
      PKT_TABLE_LOAD: header_good = (header_length != '0) && range_fits && !in_last;
      default: header_good = 1'b0;
    endcase
  end

  // payload word checks
  logic [9:0] remaining;
  logic [7:0] address;
  logic final_word;
  logic word_good;

  assign final_word = (remaining == 10'd1);
  assign word_good = (in_last == final_word);

  // symbol position within the burst and the RB
  logic [1:0] symbol_pos;
  logic symbol_first;
  logic [1:0] rb_phase;
  logic first_rb;
  logic table_full;
  logic [1:0] end_kind;

  // RE stream items
  logic item_valid;
  logic [1:0] item_kind;

  assign item_valid = end_pending || (take && (mode == SYMBOL) && !at_header && word_good);
  assign item_kind = end_pending ? end_kind : KIND_RE;

  trs_input_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid),
    .item_ready    (stream_ready),
    .item_kind     (item_kind),
    .item_data     (in_data),
    .item_first    (symbol_first),
    .item_pos      (symbol_pos),
    .item_rb_start (rb_phase == 2'd0),
    .item_rb_last  (rb_phase == 2'd2),
    .item_rb_first (first_rb),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_kind       (re_kind),
    .re_data       (re_data),
    .re_first      (re_first),
    .re_pos        (re_pos),
    .re_rb_valid   (re_rb_valid),
    .re_rb_avg     (re_rb_avg),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_addr       (pw_addr),
    .pw_data       (pw_data),
    .pw_last       (pw_last),
    .pw_pos        (pw_pos)
  );

  // parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= DISCARD;
      remaining <= '0;
      address <= '0;
      burst_open <= 1'b0;
      next_pos <= '0;
      active_length <= 10'(3 * MAX_RB);
      symbol_pos <= '0;
      symbol_first <= 1'b0;
      rb_phase <= '0;
      first_rb <= 1'b0;
      table_full <= 1'b0;
      end_pending <= 1'b0;
      end_kind <= KIND_WHOLE;
      write_settled_late <= 1'b0;
      cfg_wr_valid <= 1'b0;
      cfg_wr_addr <= '0;
      cfg_wr_data <= '0;
      rb_valid <= 1'b0;
      rb_addr <= '0;
      tbl_wr_valid <= 1'b0;
      tbl_wr_addr <= '0;
      tbl_wr_data <= '0;
      tbl_load_ok <= 1'b0;
      tbl_load_full <= 1'b0;
      tbl_load_bad <= 1'b0;
      ev_burst_start <= 1'b0;
      ev_last_header <= 1'b0;
      ev_symbol_first <= 1'b0;
      ev_symbol_end <= 1'b0;
      ev_symbol_pos <= '0;
      ev_burst_cancel <= 1'b0;
      ev_dropped <= 1'b0;
      ev_sequence_error <= 1'b0;
    end else begin
      write_settled_late <= cfg_wr_valid;
      cfg_wr_valid <= 1'b0;
      tbl_wr_valid <= 1'b0;
      tbl_load_ok <= 1'b0;
      tbl_load_bad <= 1'b0;
      ev_burst_start <= 1'b0;
      ev_last_header <= 1'b0;
      ev_symbol_first <= 1'b0;
      ev_symbol_end <= 1'b0;
      ev_burst_cancel <= 1'b0;
      ev_dropped <= 1'b0;
      ev_sequence_error <= 1'b0;

      if (end_pending && stream_ready) begin
        end_pending <= 1'b0;
      end

      if (rb_valid && rb_ready) begin
        rb_valid <= 1'b0;
        mode <= HEADER;
      end

      if (in_abort) begin
        // front-end reset
        if ((mode == WRITE) || (mode == TABLE) || (mode == SYMBOL)) begin
          ev_dropped <= 1'b1;
        end
        if (mode == TABLE) begin
          tbl_load_bad <= 1'b1;
        end
        if (mode == SYMBOL) begin
          end_pending <= 1'b1;
          end_kind <= KIND_DROPPED;
        end
        if (burst_open) begin
          ev_burst_cancel <= 1'b1;
          burst_open <= 1'b0;
        end
        if (mode != READ) begin
          mode <= DISCARD;
        end
      end else if (take && at_header) begin
        remaining <= header_length;
        address <= header_address;
        if (!header_good) begin
          ev_dropped <= 1'b1;
          if ((header_type == PKT_TRS) && burst_open) begin
            ev_burst_cancel <= 1'b1;
            burst_open <= 1'b0;
          end
          mode <= DISCARD;
        end else begin
          case (header_type)
            PKT_CFG_WRITE: mode <= WRITE;
            PKT_TABLE_LOAD: begin
              mode <= TABLE;
              table_full <= (header_address == '0) && (header_length == 10'd256);
            end
            PKT_CFG_READ: begin
              mode <= READ;
              rb_valid <= 1'b1;
              rb_addr <= header_address;
            end
            default: begin
              if (!in_sequence) begin
                ev_sequence_error <= 1'b1;
                if (burst_open) begin
                  ev_burst_cancel <= 1'b1;
                  burst_open <= 1'b0;
                end
                mode <= DISCARD;
              end else begin
                mode <= SYMBOL;
                symbol_pos <= header_pos;
                symbol_first <= 1'b1;
                rb_phase <= '0;
                first_rb <= 1'b1;
                burst_open <= 1'b1;
                next_pos <= header_pos + 2'd1;
                if (header_pos == 2'd0) begin
                  ev_burst_start <= 1'b1;
                  active_length <= header_length;
                  if (burst_open) begin
                    ev_burst_cancel <= 1'b1;
                  end
                end
                if (header_pos == 2'd3) begin
                  ev_last_header <= 1'b1;
                end
              end
            end
          endcase
        end
      end else if (take) begin
        remaining <= remaining - 10'd1;
        address <= address + 8'd1;
        case (mode)
          WRITE: begin
            if (!word_good) begin
              ev_dropped <= 1'b1;
              mode <= DISCARD;
            end else begin
              cfg_wr_valid <= 1'b1;
              cfg_wr_addr <= address;
              cfg_wr_data <= in_data[31:0];
              if (final_word) begin
                mode <= HEADER;
              end
            end
          end

          TABLE: begin
            if (!word_good) begin
              ev_dropped <= 1'b1;
              tbl_load_bad <= 1'b1;
              mode <= DISCARD;
            end else begin
              tbl_wr_valid <= 1'b1;
              tbl_wr_addr <= address;
              tbl_wr_data <= in_data[31:0];
              if (final_word) begin
                tbl_load_ok <= 1'b1;
                tbl_load_full <= table_full;
                mode <= HEADER;
              end
            end
          end

          SYMBOL: begin
            ev_symbol_first <= symbol_first;
            if (!word_good) begin
              ev_dropped <= 1'b1;
              ev_burst_cancel <= 1'b1;
              burst_open <= 1'b0;
              end_pending <= 1'b1;
              end_kind <= KIND_DROPPED;
              mode <= DISCARD;
            end else begin
              symbol_first <= 1'b0;
              rb_phase <= (rb_phase == 2'd2) ? 2'd0 : rb_phase + 2'd1;
              if (rb_phase == 2'd2) begin
                first_rb <= 1'b0;
              end
              if (final_word) begin
                ev_symbol_end <= 1'b1;
                ev_symbol_pos <= symbol_pos;
                end_pending <= 1'b1;
                end_kind <= KIND_WHOLE;
                mode <= HEADER;
                if (symbol_pos == 2'd3) begin
                  burst_open <= 1'b0;
                end
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

endmodule
