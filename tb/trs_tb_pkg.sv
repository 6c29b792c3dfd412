package trs_tb_pkg;

  // packet header
  localparam int TYPE_TRS = 1;
  localparam int TYPE_CFG_WRITE = 2;
  localparam int TYPE_CFG_READ = 3;
  localparam int TYPE_TABLE_LOAD = 4;

  localparam bit [7:0] REPORT_BURST = 8'h01;
  localparam bit [7:0] REPORT_READBACK = 8'h02;

  localparam int COEF_SET_WORDS = 48;
  localparam int BURST_REPORT_WORDS = 3;

  // register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_NUM_RB = 8'h01;
  localparam bit [7:0] ADDR_TRS_POS = 8'h03;
  localparam bit [7:0] ADDR_STATUS = 8'h10;
  localparam bit [7:0] ADDR_BURST_COUNT = 8'h11;
  localparam bit [7:0] ADDR_DROPPED = 8'h12;
  localparam bit [7:0] ADDR_SEQUENCE_ERRORS = 8'h13;
  localparam bit [7:0] ADDR_SYMBOL_CYCLES = 8'h16;
  localparam bit [7:0] ADDR_SPREAD = 8'h18;
  localparam bit [7:0] ADDR_DOPPLER_NOISE = 8'h19;

  localparam int STATUS_TABLE_VALID = 0;
  localparam int STATUS_BURST_OPEN = 1;
  localparam int STATUS_HISTORY_VALID = 4;
  localparam int STATUS_FILTERS_VALID = 5;

  localparam int FLAG_DESIGNED = 0;
  localparam int FLAG_CANCELLED = 2;

  // bounds from the specification
  localparam int SYMBOL_LIMIT_LANE_CYCLES = 32000;
  localparam int FILTER_LIMIT_CYCLES = 4000;
  localparam int MIN_LANES = 2;
  localparam int MAX_LANES = 6;

  // watchdog budget, derived in the verification plan
  localparam int RE_CYCLES_WORST = 18;
  localparam int BACKLOG_WORDS = 25;
  localparam int SYMBOL_END_CYCLES = 200;
  localparam int STALL_RUN_MAX = 8;
  localparam int DESIGN_WORST_CYCLES = FILTER_LIMIT_CYCLES + COEF_SET_WORDS * (STALL_RUN_MAX + 1)
                                       + BACKLOG_WORDS * RE_CYCLES_WORST + SYMBOL_END_CYCLES;
  localparam int WATCHDOG_CYCLES = 2 * DESIGN_WORST_CYCLES;

  // words that the input register, the 8-entry FIFO and the parser hold at most, with margin
  localparam int SURE_BEATS = 16;

  // clk_fe cycles around a symbol whose SYMBOL_CYCLES is read, more than a symbol's drain
  localparam int SYMBOL_QUIET_CYCLES = 1000;

  typedef enum int {
    FE_WORD,
    FE_IDLE,
    FE_WAIT
  } fe_kind_e;

  typedef struct {
    fe_kind_e  kind;
    bit        last;
    bit [95:0] data;
    int        count;
    int        line;
  } fe_item_t;

  typedef struct {
    int first;
    int last;
    int words;
    int kind;
    int symbol;
    int length;
    int address;
  } packet_t;

  class report_packet;
    bit [63:0] data[$];
    bit [63:0] mask[$];
    int        line;
    string     origin;
    bit        capture;

    function new(string origin_text = "", int line_number = 0);
      origin = origin_text;
      line = line_number;
      capture = 1'b0;
    endfunction

    function string where();
      if (line > 0) return $sformatf("%s line %0d", origin, line);
      return origin;
    endfunction
  endclass

  class tb_random;
    bit [31:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h1234_5677;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function real fraction();
      return real'(next() % 1000000) / 1000000.0;
    endfunction
  endclass

  // verdict
  int unsigned error_count = 0;
  int unsigned error_limit = 25;
  string first_error = "";
  string figure_lines[$];
  bit ended = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= error_limit) $display("ERROR %t %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t %s", $realtime, message);
  endfunction

  function automatic void figure(string name, longint value);
    figure_lines.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  task automatic bench_end();
    if (ended) return;
    ended = 1'b1;
    foreach (figure_lines[i]) $display("%s", figure_lines[i]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, the first: %s", error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // header fields
  function automatic int header_type(bit [95:0] word);
    return int'(word[95:92]);
  endfunction

  function automatic int header_symbol(bit [95:0] word);
    return int'(word[91:90]);
  endfunction

  function automatic int header_length(bit [95:0] word);
    return int'(word[89:80]);
  endfunction

  function automatic int header_address(bit [95:0] word);
    return int'(word[79:72]);
  endfunction

  function automatic bit [95:0] make_header(int kind, int symbol, int length, int address);
    bit [95:0] word;
    word = '0;
    word[95:92] = kind[3:0];
    word[91:90] = symbol[1:0];
    word[89:80] = length[9:0];
    word[79:72] = address[7:0];
    return word;
  endfunction

  function automatic string type_name(int kind);
    case (kind)
      TYPE_TRS: return "TRS symbol";
      TYPE_CFG_WRITE: return "configuration write";
      TYPE_CFG_READ: return "configuration read";
      TYPE_TABLE_LOAD: return "table load";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic fe_item_t word_item(bit [95:0] data, bit last);
    fe_item_t item;
    item.kind = FE_WORD;
    item.last = last;
    item.data = data;
    item.count = 0;
    item.line = 0;
    return item;
  endfunction

  function automatic fe_item_t idle_item(int cycles);
    fe_item_t item;
    item = word_item('0, 1'b0);
    item.kind = FE_IDLE;
    item.count = cycles;
    return item;
  endfunction

  // packets of a stimulus, split at fe_last
  function automatic void split_packets(const ref fe_item_t items[$], ref packet_t packets[$]);
    packet_t packet;
    bit open;
    open = 1'b0;
    packets.delete();
    foreach (items[i]) begin
      if (items[i].kind != FE_WORD) continue;
      if (!open) begin
        packet.first = i;
        packet.words = 0;
        packet.kind = header_type(items[i].data);
        packet.symbol = header_symbol(items[i].data);
        packet.length = header_length(items[i].data);
        packet.address = header_address(items[i].data);
        open = 1'b1;
      end
      packet.words++;
      if (items[i].last) begin
        packet.last = i;
        packets.push_back(packet);
        open = 1'b0;
      end
    end
    if (open) begin
      packet.last = items.size() - 1;
      packets.push_back(packet);
    end
  endfunction

  // text parsing
  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic void split_tokens(string line, ref string tokens[$]);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line[i])) begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit parse_hex(string text, int digits, output bit [95:0] value);
    byte c;
    value = '0;
    if (text.len() != digits) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      value = value << 4;
      if (c >= "0" && c <= "9") value[3:0] = 4'(c - "0");
      else if (c >= "a" && c <= "f") value[3:0] = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") value[3:0] = 4'(c - "A" + 10);
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit parse_count(string text, output int value);
    byte c;
    value = 0;
    if (text.len() == 0 || text.len() > 9) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      if (c < "0" || c > "9") return 1'b0;
      value = value * 10 + int'(c - "0");
    end
    return 1'b1;
  endfunction

  // reads the lines that carry data, with their line numbers
  function automatic bit read_lines(string path, ref string lines[$], ref int numbers[$]);
    int fd;
    int count;
    int number;
    string line;
    string tokens[$];
    lines.delete();
    numbers.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0) break;
      number++;
      split_tokens(line, tokens);
      if (tokens.size() == 0) continue;
      if (tokens[0][0] == "#") continue;
      while (line.len() > 0 && is_space(line[line.len() - 1])) line = line.substr(0, line.len() - 2);
      lines.push_back(line);
      numbers.push_back(number);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_stimulus(string path, ref fe_item_t items[$]);
    string lines[$];
    int numbers[$];
    string tokens[$];
    fe_item_t item;
    bit [95:0] value;
    int count;
    bit ok;
    items.delete();
    if (!read_lines(path, lines, numbers)) return 1'b0;
    foreach (lines[i]) begin
      split_tokens(lines[i], tokens);
      item.kind = FE_WORD;
      item.last = 1'b0;
      item.data = '0;
      item.count = 0;
      item.line = numbers[i];
      ok = 1'b0;
      if (tokens[0] == "W" && tokens.size() == 3) begin
        ok = parse_count(tokens[1], count) && count <= 1 && parse_hex(tokens[2], 24, value);
        item.last = count[0];
        item.data = value;
      end else if ((tokens[0] == "I" || tokens[0] == "R") && tokens.size() == 2) begin
        ok = parse_count(tokens[1], count);
        item.kind = tokens[0] == "I" ? FE_IDLE : FE_WAIT;
        item.count = count;
      end
      if (!ok) begin
        fail($sformatf("%s line %0d cannot be parsed", path, numbers[i]));
        return 1'b0;
      end
      items.push_back(item);
    end
    return 1'b1;
  endfunction

  function automatic bit read_expected_coef(string path, ref bit [63:0] words[$], ref int line_numbers[$]);
    string lines[$];
    int numbers[$];
    string tokens[$];
    bit [95:0] value;
    words.delete();
    line_numbers.delete();
    if (!read_lines(path, lines, numbers)) return 1'b0;
    foreach (lines[i]) begin
      split_tokens(lines[i], tokens);
      if (tokens.size() != 1 || !parse_hex(tokens[0], 16, value)) begin
        fail($sformatf("%s line %0d cannot be parsed", path, numbers[i]));
        return 1'b0;
      end
      words.push_back(value[63:0]);
      line_numbers.push_back(numbers[i]);
    end
    if (words.size() % COEF_SET_WORDS != 0) begin
      fail($sformatf("%s holds %0d words, not whole sets of %0d", path, words.size(), COEF_SET_WORDS));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_expected_report(string path, ref report_packet bursts[$], ref report_packet readbacks[$]);
    string lines[$];
    int numbers[$];
    string tokens[$];
    bit [95:0] value;
    bit [95:0] mask;
    int last;
    bit ok;
    report_packet packet;
    bursts.delete();
    readbacks.delete();
    if (!read_lines(path, lines, numbers)) return 1'b0;
    packet = null;
    foreach (lines[i]) begin
      split_tokens(lines[i], tokens);
      mask = '1;
      ok = tokens.size() >= 2 && parse_count(tokens[0], last) && last <= 1 && parse_hex(tokens[1], 16, value);
      if (ok && tokens.size() == 4) ok = tokens[2] == "mask" && parse_hex(tokens[3], 16, mask);
      else if (tokens.size() != 2) ok = 1'b0;
      if (!ok) begin
        fail($sformatf("%s line %0d cannot be parsed", path, numbers[i]));
        return 1'b0;
      end
      if (packet == null) packet = new("expected_report.txt", numbers[i]);
      packet.data.push_back(value[63:0]);
      packet.mask.push_back(mask[63:0]);
      if (last == 1) begin
        if (packet.data[0][63:56] == REPORT_BURST && packet.data.size() == BURST_REPORT_WORDS) begin
          bursts.push_back(packet);
        end else if (packet.data[0][63:56] == REPORT_READBACK && packet.data.size() == 1) begin
          readbacks.push_back(packet);
        end else begin
          fail($sformatf("%s line %0d: packet of %0d words with type 0x%02h is neither a burst report nor a readback",
                         path, packet.line, packet.data.size(), packet.data[0][63:56]));
          return 1'b0;
        end
        packet = null;
      end
    end
    if (packet != null) begin
      fail($sformatf("%s ends inside the packet of line %0d", path, packet.line));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void print_case(string path);
    string lines[$];
    int numbers[$];
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    void'(read_lines(path, lines, numbers));
    foreach (lines[i]) $display("case: %s", lines[i]);
  endfunction

endpackage
