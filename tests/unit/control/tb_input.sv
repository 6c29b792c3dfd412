`timescale 1ns/1ps

module tb_input;
  import trs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [95:0] in_data = '0;
  logic in_last = 1'b0;
  logic in_first = 1'b0;
  logic in_abort = 1'b0;
  logic [8:0] num_rb = 9'd273;
  logic [8:0] next_num_rb = 9'd273;
  logic cfg_wr_valid;
  logic [7:0] cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic rb_valid;
  logic rb_ready = 1'b0;
  logic [7:0] rb_addr;
  logic tbl_wr_valid;
  logic [7:0] tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic tbl_load_ok;
  logic tbl_load_full;
  logic tbl_load_bad;
  logic hold_table = 1'b0;
  logic hold_burst = 1'b0;
  logic ev_burst_start;
  logic ev_last_header;
  logic ev_symbol_first;
  logic ev_symbol_end;
  logic [1:0] ev_symbol_pos;
  logic ev_burst_cancel;
  logic ev_dropped;
  logic ev_sequence_error;
  logic re_valid;
  logic re_ready = 1'b0;
  logic [1:0] re_kind;
  logic [95:0] re_data;
  logic re_first;
  logic [1:0] re_pos;
  logic re_rb_valid;
  logic [95:0] re_rb_avg;
  logic pw_valid;
  logic pw_ready = 1'b0;
  logic [2:0] pw_addr;
  logic [35:0] pw_data;
  logic pw_last;
  logic [1:0] pw_pos;

  trs_input dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // stimulus knobs
  int error_rate = 12;
  int gap_rate = 20;
  int abort_rate = 0;
  int re_stall_rate = 30;
  int pw_stall_rate = 30;
  int rb_stall_rate = 40;
  int hold_rate = 0;

  // ---------------------------------------------------------------------------
  // packet generator
  typedef struct {
    logic [95:0] data;
    logic last;
  } word_t;

  word_t source[$];
  logic source_first = 1'b1;
  int gen_next_pos = 0;
  int gen_next_rb = 273;
  int gen_active_rb = 273;

  function automatic logic [95:0] header(input int kind, input int pos, input int length, input int address);
    logic [95:0] word;
    word = {$urandom, $urandom, $urandom};
    word[95:92] = 4'(kind);
    word[91:90] = 2'(pos);
    word[89:80] = 10'(length);
    word[79:72] = 8'(address);
    return word;
  endfunction

  function automatic logic [11:0] sample();
    case ($urandom_range(0, 9))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'hFFF;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [95:0] re_word();
    logic [95:0] word;
    for (int part = 0; part < 8; part++) begin
      word[12*part +: 12] = sample();
    end
    return word;
  endfunction

  // a payload of length words, with an early or a missing fe_last when asked
  task automatic push_payload(input logic [95:0] words[$], input int fault);
    int length = words.size();
    int cut;
    if (fault == 1 && length > 1) begin
      cut = $urandom_range(0, length - 2);
      for (int index = 0; index <= cut; index++) begin
        source.push_back('{words[index], index == cut});
      end
    end else if (fault == 2) begin
      for (int index = 0; index < length; index++) begin
        source.push_back('{words[index], 1'b0});
      end
      repeat ($urandom_range(0, 3)) source.push_back('{re_word(), 1'b0});
      source.push_back('{re_word(), 1'b1});
    end else begin
      for (int index = 0; index < length; index++) begin
        source.push_back('{words[index], index == length - 1});
      end
    end
  endtask

  int previous_choice = 0;

  task automatic generate_packet();
    int choice = $urandom_range(0, 99);
    int fault = ($urandom_range(0, 99) < error_rate) ? $urandom_range(1, 2) : 0;
    logic [95:0] words[$];
    if (previous_choice >= 55 && previous_choice < 70 && $urandom_range(0, 2) == 0) begin
      choice = 0;
      gen_next_pos = 0;
    end
    previous_choice = choice;
    if (choice < 55) begin
      int pos = gen_next_pos;
      int rb;
      int length;
      if ($urandom_range(0, 99) < error_rate) begin
        pos = $urandom_range(0, 3);
      end
      rb = (pos == 0) ? gen_next_rb : gen_active_rb;
      length = 3 * rb;
      if ($urandom_range(0, 99) < error_rate / 2) begin
        length = length + ($urandom_range(0, 1) ? 3 : -1);
      end
      if (pos == 0) begin
        gen_active_rb = gen_next_rb;
      end
      gen_next_pos = (pos + 1) % 4;
      source.push_back('{header(PKT_TRS, pos, length, $urandom), 1'b0});
      for (int index = 0; index < length; index++) begin
        words.push_back(re_word());
      end
      push_payload(words, fault);
    end else if (choice < 70) begin
      int length = $urandom_range(1, 4);
      int address = $urandom_range(0, 10);
      if ($urandom_range(0, 99) < error_rate / 2) begin
        address = 256 - $urandom_range(0, 2);
      end
      if ($urandom_range(0, 99) < error_rate / 3) begin
        length = 0;
        source.push_back('{header(PKT_CFG_WRITE, 0, length, address), 1'b1});
        return;
      end
      source.push_back('{header(PKT_CFG_WRITE, 0, length, address), 1'b0});
      for (int index = 0; index < length; index++) begin
        logic [95:0] word = {$urandom, $urandom, $urandom};
        if (address + index == 1) begin
          word[8:0] = 9'($urandom_range(1, 4));
        end
        words.push_back(word);
      end
      push_payload(words, fault);
    end else if (choice < 80) begin
      if (fault == 1) begin
        source.push_back('{header(PKT_CFG_READ, 0, $urandom_range(1, 3), $urandom), 1'b1});
      end else if (fault == 2) begin
        source.push_back('{header(PKT_CFG_READ, 0, 0, $urandom), 1'b0});
        source.push_back('{re_word(), 1'b1});
      end else begin
        source.push_back('{header(PKT_CFG_READ, 0, 0, $urandom), 1'b1});
      end
    end else if (choice < 93) begin
      int full = ($urandom_range(0, 9) == 0);
      int length = full ? 256 : $urandom_range(1, 6);
      int address = full ? 0 : $urandom_range(0, 255);
      if (!full && address + length > 256 && $urandom_range(0, 1)) begin
        address = 256 - length;
      end
      source.push_back('{header(PKT_TABLE_LOAD, 0, length, address), 1'b0});
      for (int index = 0; index < length; index++) begin
        words.push_back({$urandom, $urandom, $urandom});
      end
      push_payload(words, fault);
    end else begin
      int kind = $urandom_range(5, 15);
      if ($urandom_range(0, 3) == 0) begin
        kind = 0;
      end
      source.push_back('{header(kind, 0, 2, 0), 1'b0});
      source.push_back('{re_word(), 1'b0});
      source.push_back('{re_word(), 1'b1});
    end
  endtask

  // ---------------------------------------------------------------------------
  // reference model, driven by the words that the parser takes
  typedef enum {M_DISCARD, M_HEADER, M_WRITE, M_READ, M_TABLE, M_SYMBOL} model_mode_t;

  typedef struct {
    logic cfg_wr_valid;
    logic [7:0] cfg_wr_addr;
    logic [31:0] cfg_wr_data;
    logic tbl_wr_valid;
    logic [7:0] tbl_wr_addr;
    logic [31:0] tbl_wr_data;
    logic tbl_load_ok;
    logic tbl_load_full;
    logic tbl_load_bad;
    logic ev_burst_start;
    logic ev_last_header;
    logic ev_symbol_first;
    logic ev_symbol_end;
    logic [1:0] ev_symbol_pos;
    logic ev_burst_cancel;
    logic ev_dropped;
    logic ev_sequence_error;
  } pulses_t;

  typedef struct {
    logic [1:0] kind;
    logic [95:0] data;
    logic first;
    logic [1:0] pos;
    logic rb_valid;
    logic [95:0] rb_avg;
  } re_item_t;

  typedef struct {
    logic [2:0] addr;
    logic [35:0] data;
    logic [1:0] pos;
  } pw_item_t;

  model_mode_t m_mode = M_DISCARD;
  int m_remaining;
  int m_address;
  logic m_burst_open = 1'b0;
  int m_next_pos;
  int m_active_length = 3 * 273;
  int m_next_rb = 273;
  int m_symbol_pos;
  logic m_symbol_first;
  int m_re_index;
  logic m_table_full;
  logic signed [13:0] m_rb_sum[8];
  logic [35:0] m_re_power[4];
  logic [35:0] m_rb_power[4];
  pulses_t expect_next;
  pulses_t expect_now;
  re_item_t expect_re[$];
  pw_item_t expect_pw[$];
  logic [7:0] expect_rb[$];

  // coverage of the cases
  int seen_unknown = 0;
  int seen_bad_length = 0;
  int seen_bad_range = 0;
  int seen_early_last = 0;
  int seen_missing_last = 0;
  int seen_abort_drop = 0;
  int seen_sequence = 0;
  int seen_whole = 0;
  int seen_cancel_restart = 0;
  int seen_full_table = 0;
  int seen_held_table = 0;
  int seen_held_burst = 0;
  int seen_settle_hold = 0;

  function automatic logic [11:0] average(input logic signed [13:0] sum);
    logic signed [27:0] product;
    product = 28'(sum) * 28'sd10923 + 28'sd16384;
    return product[26:15];
  endfunction

  function automatic logic [35:0] power_of(input logic [11:0] i_part, input logic [11:0] q_part);
    logic signed [23:0] i_wide;
    logic signed [23:0] q_wide;
    i_wide = 24'(signed'(i_part));
    q_wide = 24'(signed'(q_part));
    return 36'(i_wide * i_wide) + 36'(q_wide * q_wide);
  endfunction

  task automatic model_cancel();
    if (m_burst_open) begin
      expect_next.ev_burst_cancel = 1'b1;
      m_burst_open = 1'b0;
    end
  endtask

  task automatic model_drop_symbol();
    expect_next.ev_dropped = 1'b1;
    model_cancel();
    expect_re.push_back('{2'd2, 'x, 'x, 2'(m_symbol_pos), 1'b0, 'x});
    m_mode = M_DISCARD;
  endtask

  task automatic model_abort();
    if (m_mode == M_WRITE || m_mode == M_TABLE || m_mode == M_SYMBOL) begin
      expect_next.ev_dropped = 1'b1;
      seen_abort_drop++;
    end
    if (m_mode == M_TABLE) begin
      expect_next.tbl_load_bad = 1'b1;
    end
    if (m_mode == M_SYMBOL) begin
      expect_re.push_back('{2'd2, 'x, 'x, 2'(m_symbol_pos), 1'b0, 'x});
    end
    model_cancel();
    if (m_mode != M_READ) begin
      m_mode = M_DISCARD;
    end
  endtask

  task automatic model_header(input logic [95:0] data, input logic last);
    int kind = data[95:92];
    int pos = data[91:90];
    int length = data[89:80];
    int address = data[79:72];
    logic good;
    logic fits = (address + length) <= 256;
    int expected_length = (pos == 0) ? 3 * m_next_rb : m_active_length;
    case (kind)
      1: good = (length == expected_length) && !last;
      2: good = (length != 0) && fits && !last;
      3: good = (length == 0) && last;
      4: good = (length != 0) && fits && !last;
      default: good = 1'b0;
    endcase
    m_remaining = length;
    m_address = address;
    if (!good) begin
      if (kind < 1 || kind > 4) seen_unknown++;
      else if (!fits) seen_bad_range++;
      else seen_bad_length++;
      expect_next.ev_dropped = 1'b1;
      if (kind == 1) begin
        model_cancel();
      end
      m_mode = M_DISCARD;
      return;
    end
    case (kind)
      2: m_mode = M_WRITE;
      3: begin
        m_mode = M_READ;
        expect_rb.push_back(8'(address));
      end
      4: begin
        m_mode = M_TABLE;
        m_table_full = (address == 0) && (length == 256);
      end
      default: begin
        if (!(pos == 0 || (m_burst_open && pos == m_next_pos))) begin
          seen_sequence++;
          expect_next.ev_sequence_error = 1'b1;
          model_cancel();
          m_mode = M_DISCARD;
        end else begin
          if (pos == 0) begin
            if (m_burst_open) begin
              seen_cancel_restart++;
            end
            model_cancel();
            expect_next.ev_burst_start = 1'b1;
            m_active_length = length;
          end
          if (pos == 3) begin
            expect_next.ev_last_header = 1'b1;
          end
          m_burst_open = 1'b1;
          m_next_pos = (pos + 1) % 4;
          m_mode = M_SYMBOL;
          m_symbol_pos = pos;
          m_symbol_first = 1'b1;
          m_re_index = 0;
        end
      end
    endcase
  endtask

  task automatic model_payload(input logic [95:0] data, input logic last);
    logic final_word = (m_remaining == 1);
    logic good = (last == final_word);
    re_item_t item;
    int phase;
    if (!good) begin
      if (last) seen_early_last++;
      else seen_missing_last++;
    end
    case (m_mode)
      M_WRITE: begin
        if (!good) begin
          expect_next.ev_dropped = 1'b1;
          m_mode = M_DISCARD;
        end else begin
          expect_next.cfg_wr_valid = 1'b1;
          expect_next.cfg_wr_addr = 8'(m_address);
          expect_next.cfg_wr_data = data[31:0];
          if (m_address == 1) begin
            m_next_rb = (data[8:0] == 0) ? 1 : (data[8:0] > 273) ? 273 : data[8:0];
          end
          if (final_word) m_mode = M_HEADER;
        end
      end
      M_TABLE: begin
        if (!good) begin
          expect_next.ev_dropped = 1'b1;
          expect_next.tbl_load_bad = 1'b1;
          m_mode = M_DISCARD;
        end else begin
          expect_next.tbl_wr_valid = 1'b1;
          expect_next.tbl_wr_addr = 8'(m_address);
          expect_next.tbl_wr_data = data[31:0];
          if (final_word) begin
            expect_next.tbl_load_ok = 1'b1;
            expect_next.tbl_load_full = m_table_full;
            if (m_table_full) seen_full_table++;
            m_mode = M_HEADER;
          end
        end
      end
      M_SYMBOL: begin
        expect_next.ev_symbol_first = m_symbol_first;
        if (!good) begin
          model_drop_symbol();
        end else begin
          phase = m_re_index % 3;
          item.kind = 2'd0;
          item.data = data;
          item.first = m_symbol_first;
          item.pos = 2'(m_symbol_pos);
          item.rb_valid = (phase == 2);
          item.rb_avg = 'x;
          for (int part = 0; part < 8; part++) begin
            logic signed [13:0] value = 14'(signed'(data[12*part +: 12]));
            m_rb_sum[part] = (phase == 0) ? value : m_rb_sum[part] + value;
          end
          if (m_symbol_first) begin
            for (int antenna = 0; antenna < 4; antenna++) begin
              m_re_power[antenna] = '0;
              m_rb_power[antenna] = '0;
            end
          end
          for (int antenna = 0; antenna < 4; antenna++) begin
            m_re_power[antenna] += power_of(data[24*antenna+12 +: 12], data[24*antenna +: 12]);
          end
          if (phase == 2) begin
            for (int part = 0; part < 8; part++) begin
              item.rb_avg[12*part +: 12] = average(m_rb_sum[part]);
            end
            for (int antenna = 0; antenna < 4; antenna++) begin
              m_rb_power[antenna] += power_of(item.rb_avg[24*antenna+12 +: 12], item.rb_avg[24*antenna +: 12]);
            end
          end
          expect_re.push_back(item);
          m_symbol_first = 1'b0;
          m_re_index++;
          if (final_word) begin
            seen_whole++;
            expect_next.ev_symbol_end = 1'b1;
            expect_next.ev_symbol_pos = 2'(m_symbol_pos);
            expect_re.push_back('{2'd1, 'x, 'x, 2'(m_symbol_pos), 1'b0, 'x});
            for (int word = 0; word < 8; word++) begin
              expect_pw.push_back('{3'(word), (word < 4) ? m_re_power[word] : m_rb_power[word - 4], 2'(m_symbol_pos)});
            end
            if (m_symbol_pos == 3) begin
              m_burst_open = 1'b0;
            end
            m_mode = M_HEADER;
          end
        end
      end
      default: ;
    endcase
    m_remaining--;
    m_address++;
  endtask

  // ---------------------------------------------------------------------------
  // checks at every rising edge, on the values before it
  logic settle_one = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_now = '{default: '0};
      expect_next = '{default: '0};
      m_mode = M_DISCARD;
      m_burst_open = 1'b0;
      m_active_length = 3 * 273;
      expect_re.delete();
      expect_pw.delete();
      expect_rb.delete();
      settle_one <= 1'b0;
    end else begin
      // registered outputs against the model's previous cycle
      if (cfg_wr_valid !== expect_now.cfg_wr_valid) fail($sformatf("cfg_wr_valid %b", cfg_wr_valid));
      if (cfg_wr_valid && (cfg_wr_addr !== expect_now.cfg_wr_addr || cfg_wr_data !== expect_now.cfg_wr_data)) fail("cfg write word");
      if (tbl_wr_valid !== expect_now.tbl_wr_valid) fail("tbl_wr_valid");
      if (tbl_wr_valid && (tbl_wr_addr !== expect_now.tbl_wr_addr || tbl_wr_data !== expect_now.tbl_wr_data)) fail("table word");
      if (tbl_load_ok !== expect_now.tbl_load_ok) fail("tbl_load_ok");
      if (tbl_load_ok && tbl_load_full !== expect_now.tbl_load_full) fail("tbl_load_full");
      if (tbl_load_bad !== expect_now.tbl_load_bad) fail("tbl_load_bad");
      if (ev_burst_start !== expect_now.ev_burst_start) fail("ev_burst_start");
      if (ev_last_header !== expect_now.ev_last_header) fail("ev_last_header");
      if (ev_symbol_first !== expect_now.ev_symbol_first) fail("ev_symbol_first");
      if (ev_symbol_end !== expect_now.ev_symbol_end) fail("ev_symbol_end");
      if (ev_symbol_end && ev_symbol_pos !== expect_now.ev_symbol_pos) fail("ev_symbol_pos");
      if (ev_burst_cancel !== expect_now.ev_burst_cancel) fail("ev_burst_cancel");
      if (ev_dropped !== expect_now.ev_dropped) fail("ev_dropped");
      if (ev_sequence_error !== expect_now.ev_sequence_error) fail("ev_sequence_error");

      // streams in order
      if (re_valid && re_ready) begin
        if (expect_re.size() == 0) begin
          fail("unexpected RE item");
        end else begin
          re_item_t item;
          item = expect_re.pop_front();
          if (re_kind !== item.kind || re_pos !== item.pos) begin
            fail($sformatf("RE item kind %0d pos %0d, expected %0d %0d", re_kind, re_pos, item.kind, item.pos));
          end else if (item.kind == 2'd0) begin
            if (re_data !== item.data || re_first !== item.first || re_rb_valid !== item.rb_valid) fail($sformatf("RE item fields data %h/%h first %b/%b rb %b/%b", re_data, item.data, re_first, item.first, re_rb_valid, item.rb_valid));
            if (item.rb_valid && re_rb_avg !== item.rb_avg) fail($sformatf("RB average %h, expected %h", re_rb_avg, item.rb_avg));
          end
        end
      end
      if (pw_valid && pw_ready) begin
        if (expect_pw.size() == 0) begin
          fail("unexpected power word");
        end else begin
          pw_item_t item;
          item = expect_pw.pop_front();
          if (pw_addr !== item.addr || pw_data !== item.data || pw_pos !== item.pos || pw_last !== (item.addr == 3'd7)) begin
            fail($sformatf("power word %0d %h, expected %0d %h", pw_addr, pw_data, item.addr, item.data));
          end
        end
      end
      if (rb_valid && rb_ready) begin
        if (expect_rb.size() == 0) begin
          fail("unexpected readback");
        end else if (rb_addr !== expect_rb.pop_front()) begin
          fail("readback address");
        end
      end

      // holds and rates
      if (in_valid && !in_abort && (m_mode == M_HEADER || (m_mode == M_DISCARD && in_first))) begin
        logic held;
        held = (in_data[95:92] == PKT_TABLE_LOAD && hold_table)
             || (in_data[95:92] == PKT_TRS && in_data[91:90] == 2'd0 && (hold_burst || cfg_wr_valid || settle_one));
        if (in_ready && held) fail("held header taken");
        if (!in_ready && !held && !dut.end_pending) fail("free header not taken");
        if (!in_ready && in_data[95:92] == PKT_TABLE_LOAD && hold_table) seen_held_table++;
        if (!in_ready && in_data[95:92] == PKT_TRS && in_data[91:90] == 2'd0 && hold_burst) seen_held_burst++;
        if (!in_ready && in_data[95:92] == PKT_TRS && in_data[91:90] == 2'd0 && !hold_burst && (cfg_wr_valid || settle_one)) seen_settle_hold++;
      end
      if (in_valid && !in_abort && !dut.end_pending && (m_mode == M_WRITE || m_mode == M_TABLE || (m_mode == M_DISCARD && !in_first)) && !in_ready) begin
        fail("payload word not taken at once");
      end
      settle_one <= cfg_wr_valid;

      // model steps for this edge
      expect_next = '{default: '0};
      if (rb_valid && rb_ready && m_mode == M_READ) begin
        m_mode = M_HEADER;
      end
      if (in_abort) begin
        model_abort();
      end else if (in_valid && in_ready) begin
        if (m_mode == M_HEADER || (m_mode == M_DISCARD && in_first)) begin
          model_header(in_data, in_last);
        end else if (m_mode != M_DISCARD) begin
          model_payload(in_data, in_last);
        end
      end
      expect_now = expect_next;
    end
    drive();
  end

  // ---------------------------------------------------------------------------
  // drivers, after the checks of each edge
  int generating = 1;

  task automatic drive();
    if (rst_n && in_valid && in_ready && !in_abort) begin
      source_first = source[0].last;
      void'(source.pop_front());
    end
    in_abort <= 1'b0;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (abort_rate != 0 && $urandom_range(0, 999) < abort_rate) begin
      // a front-end reset empties the FIFO, so the rest of the packet is lost
      in_abort <= 1'b1;
      while (source.size() != 0 && !source[0].last) void'(source.pop_front());
      if (source.size() != 0) void'(source.pop_front());
      source_first = 1'b1;
      in_valid <= 1'b0;
    end else begin
      if (source.size() == 0 && generating != 0) begin
        gen_next_rb = m_next_rb;
        gen_active_rb = m_active_length / 3;
        generate_packet();
      end
      if (source.size() == 0) begin
        in_valid <= 1'b0;
      end else begin
        if (in_valid && !in_ready) begin
          in_valid <= 1'b1;
        end else begin
          in_valid <= ($urandom_range(0, 99) >= gap_rate);
        end
        in_data <= source[0].data;
        in_last <= source[0].last;
        in_first <= source_first;
      end
    end
    re_ready <= ($urandom_range(0, 99) >= re_stall_rate);
    pw_ready <= ($urandom_range(0, 99) >= pw_stall_rate);
    rb_ready <= ($urandom_range(0, 99) >= rb_stall_rate);
    if (hold_rate == 0) begin
      hold_table <= 1'b0;
      hold_burst <= 1'b0;
    end else if ($urandom_range(0, 99) < hold_rate) begin
      hold_table <= 1'($urandom_range(0, 1));
      hold_burst <= 1'($urandom_range(0, 1));
    end
  endtask

  // the shadow NUM_RB follows register writes one cycle later, as in the
  // configuration unit
  always @(posedge clk) begin
    if (cfg_wr_valid && cfg_wr_addr == REG_NUM_RB) begin
      next_num_rb <= (cfg_wr_data[8:0] == 0) ? 9'd1 : (cfg_wr_data[8:0] > 9'd273) ? 9'd273 : cfg_wr_data[8:0];
    end
  end

  task automatic drain();
    int guard = 0;
    generating = 0;
    abort_rate = 0;
    while ((source.size() != 0 || expect_re.size() != 0 || expect_pw.size() != 0 || expect_rb.size() != 0) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) fail("outputs never drained");
  endtask

  initial begin
    int phase_cycles = 60000;
    if ($value$plusargs("cycles=%d", phase_cycles)) ;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // clean traffic, then errors, holds and aborts
    error_rate = 0;
    repeat (phase_cycles / 4) @(posedge clk);
    error_rate = 12;
    repeat (phase_cycles / 4) @(posedge clk);
    hold_rate = 10;
    repeat (phase_cycles / 4) @(posedge clk);
    abort_rate = 4;
    repeat (phase_cycles / 4) @(posedge clk);

    // core resets in mid-traffic: the rest of each packet is discarded
    repeat (5) begin
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      repeat ($urandom_range(100, phase_cycles / 20)) @(posedge clk);
    end

    hold_rate = 0;
    drain();

    $display("coverage: unknown %0d, bad length %0d, bad range %0d, early last %0d, missing last %0d, abort drops %0d, sequence %0d, whole %0d, restart %0d, full tables %0d, held table %0d, held burst %0d, settle holds %0d",
             seen_unknown, seen_bad_length, seen_bad_range, seen_early_last, seen_missing_last, seen_abort_drop,
             seen_sequence, seen_whole, seen_cancel_restart, seen_full_table, seen_held_table, seen_held_burst, seen_settle_hold);
    if (seen_unknown == 0 || seen_bad_length == 0 || seen_bad_range == 0 || seen_early_last == 0 || seen_missing_last == 0
        || seen_abort_drop == 0 || seen_sequence == 0 || seen_whole == 0 || seen_cancel_restart == 0 || seen_full_table == 0
        || seen_held_table == 0 || seen_held_burst == 0 || seen_settle_hold == 0) begin
      fail("a case was never reached");
    end
    if (errors != 0) begin
      $display("tb_input FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_input PASSED");
    $finish;
  end

endmodule
