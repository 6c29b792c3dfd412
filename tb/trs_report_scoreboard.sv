module trs_report_scoreboard
  import trs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic        valid,
  input  logic        ready,
  input  logic [63:0] data,
  input  logic        last,
  input  int          readback_requests,
  output int          packets_received
);

  report_packet bursts[$];
  report_packet readbacks[$];
  report_packet current = null;
  bit [63:0] packet_words[$];
  bit [7:0] kind = '0;
  int word_index = 0;
  int packet_length = 0;

  longint words_received = 0;
  int bursts_received = 0;
  int readbacks_received = 0;
  int requests_lost = 0;
  bit [31:0] readback_values[int];
  bit [63:0] captured[$];

  initial packets_received = 0;

  function automatic string packet_name();
    if (kind == REPORT_BURST) return "burst report";
    return "readback";
  endfunction

  function automatic void expect_burst(report_packet packet);
    bursts.push_back(packet);
  endfunction

  function automatic void expect_readback(report_packet packet);
    readbacks.push_back(packet);
  endfunction

  function automatic void discard();
    bursts.delete();
    readbacks.delete();
    current = null;
    word_index = 0;
  endfunction

  // requests in flight when a reset hits may never be answered
  function automatic void lose_requests();
    requests_lost = readback_requests - readbacks_received;
  endfunction

  function automatic int outstanding();
    return bursts.size() + readbacks.size() + (word_index > 0 ? 1 : 0);
  endfunction

  function automatic int unanswered();
    int count;
    count = readback_requests - readbacks_received - requests_lost;
    return count > 0 ? count : 0;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("%0d burst reports and %0d readbacks outstanding, %0d readback requests unanswered",
                     bursts.size(), readbacks.size(), unanswered());
    if (word_index > 0) text = {text, $sformatf(", packet open at word %0d", word_index)};
    if (bursts.size() > 0) text = {text, ", next burst report from ", bursts[0].where()};
    if (readbacks.size() > 0) text = {text, $sformatf(", next readback of 0x%02h from %s", readbacks[0].data[0][55:48], readbacks[0].where())};
    if (outstanding() > 0 || unanswered() > 0) text = {text, ", waiting on rpt_valid"};
    return text;
  endfunction

  always @(negedge rst_n) begin
    discard();
    lose_requests();
  end

  always @(negedge fe_rst_n) lose_requests();

  always @(posedge clk) begin
    if (rst_n && valid === 1'b1 && ready) begin
      if (word_index == 0) begin
        kind = data[63:56];
        current = null;
        packet_words.delete();
        if (kind == REPORT_BURST) begin
          packet_length = BURST_REPORT_WORDS;
          if (bursts.size() > 0) current = bursts.pop_front();
          else fail($sformatf("unexpected burst report, word 0 %h", data));
        end else if (kind == REPORT_READBACK) begin
          packet_length = 1;
          if (readbacks.size() > 0) current = readbacks.pop_front();
          else fail($sformatf("unexpected readback %h", data));
        end else begin
          packet_length = 0;
          fail($sformatf("report packet of unknown type, word 0 %h", data));
        end
      end
      packet_words.push_back(data);
      words_received++;

      if (current != null && word_index < current.data.size()) begin
        if (((data ^ current.data[word_index]) & current.mask[word_index]) !== 64'h0) begin
          fail($sformatf("%s word %0d is %h, expected %h under mask %h (%s)", packet_name(), word_index, data,
                         current.data[word_index], current.mask[word_index], current.where()));
        end
      end
      if (packet_length > 0 && last !== (word_index == packet_length - 1)) begin
        fail($sformatf("rpt_last is %b on word %0d of a %0d-word packet", last, word_index, packet_length));
      end

      if (last === 1'b1 || (packet_length > 0 && word_index == packet_length - 1)) begin
        packets_received++;
        if (kind == REPORT_BURST) bursts_received++;
        if (kind == REPORT_READBACK) begin
          readbacks_received++;
          readback_values[int'(packet_words[0][55:48])] = packet_words[0][31:0];
        end
        if (current != null && current.capture) begin
          foreach (packet_words[i]) captured.push_back(packet_words[i]);
        end
        current = null;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

endmodule
