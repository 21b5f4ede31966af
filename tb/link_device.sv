// Link-layer device model

`timescale 1ns / 1ps

module link_device #(
  parameter int LINK = 0
) (
  input  logic               clk_core,
  input  logic               port_edge,
  input  logic               port_reset_pin,
  input  logic               check_reset,
  input  logic               core_reset_pin,
  input  logic               test_clocks,

  input  logic               tx_valid,
  output logic               tx_ready,
  input  logic [31:0]        tx_data,
  input  logic               tx_sop,
  input  logic               tx_eop,
  input  logic [1:0]         tx_empty,

  output logic               rx_valid,
  input  logic               rx_ready,
  output logic [31:0]        rx_data,
  output logic               rx_sop,
  output logic               rx_eop,
  output logic [1:0]         rx_empty,
  output logic               rx_error,

  input  logic               ar_valid,
  input  logic               ar_ready,
  input  logic [3:0]         ar_id,
  input  logic [47:0]        ar_addr,
  input  logic               r_valid,
  input  logic               r_ready,
  input  logic [3:0]         r_id,
  input  logic               r_last,

  input  logic [63:0]        flags_in,
  output logic [63:0]        flags_out,
  input  int unsigned        stopped_events,
  input  int unsigned        seed,
  input  logic               start,
  output logic               done,
  output int unsigned        errors,
  output int unsigned        max_packet_cycles,
  output int unsigned        max_erdy_cycles,
  output int unsigned        erdy_count,
  output logic [15:0]        erdy_phases
);

  // packet types
  localparam int DP = 1;
  localparam int ACK = 2;
  localparam int NRDY = 3;
  localparam int ERDY = 4;
  localparam int PRIME = 5;
  localparam int END = 6;

  // program opcodes
  localparam int OP_WAIT_PRIME = 'h01;
  localparam int OP_OUT = 'h02;
  localparam int OP_IN = 'h03;
  localparam int OP_DELAY = 'h04;
  localparam int OP_AT = 'h05;
  localparam int OP_SIGNAL = 'h06;
  localparam int OP_WAIT = 'h07;
  localparam int OP_WAIT_PORT_RESET = 'h08;
  localparam int OP_TX_STALL = 'h09;
  localparam int OP_QUIET = 'h0A;
  localparam int OP_WAIT_CORE_RESET = 'h0B;
  localparam int OP_RATE = 'h0C;
  localparam int OP_ERDY = 'h0D;
  localparam int OP_RAW = 'h0E;
  localparam int OP_TRANSACTION = 'h0F;
  localparam int OP_WAIT_HELD = 'h10;
  localparam int OP_DESELECTED = 'h40;
  localparam int OP_END = 'hFF;

  // DPs the engine may still send from an earlier selection, and may send again after a reselection
  localparam int MAX_AHEAD = 4;
  localparam int STALE_LIMIT = 2;
  localparam int NONE = 'hFFFF;

  localparam int TIMEOUT = 20000;
  localparam int PRIME_TIMEOUT = 60000;

  // case files
  logic [31:0] program_words [0:65535];
  logic [7:0]  payload_bytes [0:1048575];
  string       test_name;

  // stream positions, by slot, as packet indices
  int unsigned acked_packet [0:255];

  // received packets, one queue per direction
  logic [31:0] inbox_header [0:1][0:63][0:2];
  logic [31:0] inbox_payload [0:1][0:63][0:255];
  int unsigned inbox_primes [0:1][0:63];
  int unsigned inbox_head [0:1];
  int unsigned inbox_tail [0:1];

  // PRIME log
  logic [31:0] prime_log [0:255];
  logic        prime_taken [0:255];
  int unsigned prime_count;

  // receive-direction words: CRC error, ERDY measured, empty, sop, eop, data
  logic [37:0] send_queue [$];
  int unsigned need_stopped;

  // transmit monitor state
  logic [31:0] packet_words [0:259];
  int unsigned packet_length;
  logic        packet_is_data;
  logic        ready_dropped;
  int unsigned first_payload_edge;
  int unsigned port_edges;
  int unsigned core_edges;
  logic        last_edge_was_port;
  logic        held_valid;
  logic [35:0] held_word;

  // ERDY measurement
  logic        erdy_armed;
  int unsigned erdy_start;

  // rate measurement per direction
  longint unsigned rate_bytes [0:1];
  int unsigned     rate_first [0:1];
  int unsigned     rate_last [0:1];

  int unsigned deselected_stream [0:1];
  int unsigned stall_percent;
  logic        abortable;
  logic [31:0] sending_word0;
  string       status [0:1];
  string       waiting [0:1];
  int unsigned random_state;

  // Release cases
  // An IN session of a release case can end when rst_port_n falls (option bit 24), and the
  // engine's first ACK of a selection must then grant a packet, since a link reset frees every
  // receive slot (option bit 25). A session with bit 25 set starts at the packet where the last
  // code-26 event of the stream says it stopped, once the bench has judged that event.
  logic release_port_abort = 0;
  logic release_grant_check = 0;

  // the ACKs of a session that a link reset ended, and the packet the stream resumes at
  int unsigned release_acked = 0;
  int unsigned release_resume = 0;
  logic release_resume_valid = 0;

  task automatic release_in_options(input int unsigned options);
    release_port_abort = options[24];
    release_grant_check = options[25];
  endtask

  // An OUT session of a release case that follows a reselection while the END of the earlier
  // selection waited in the engine (option bit 26) must move the TRB posted meanwhile.
  task automatic release_out_end(input int unsigned stream, input int unsigned acked, input int unsigned end_at,
                                 input int unsigned options);
    if (options[26] && acked != end_at)
      fail($sformatf("the END of the earlier selection of OUT stream %0d reaches the device as the end of its new selection, after packet %0d where the posted TRBs end after %0d",
                     stream, acked, end_at));
  endtask

  task automatic release_first_grant(input int unsigned stream, input int unsigned seq_number, input int unsigned credit);
    if (release_grant_check && credit == 0)
      fail($sformatf("IN stream %0d: the ERDY after a link reset is answered with ACK(%0d, NUMP 0), though every receive slot is free",
                     stream, seq_number));
  endtask


  // random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR link%0d at %0.3f ns: %s", LINK, $realtime, message);
  endtask

  // load the case
  initial begin
    errors = 0;
    done = 0;
    flags_out = '0;
    max_packet_cycles = 0;
    max_erdy_cycles = 0;
    erdy_count = 0;
    erdy_phases = '0;
    stall_percent = 0;
    deselected_stream = '{32'hFFFFFFFF, 32'hFFFFFFFF};
    prime_count = 0;
    inbox_head = '{0, 0};
    inbox_tail = '{0, 0};
    packet_length = 0;
    packet_is_data = 0;
    ready_dropped = 0;
    port_edges = 0;
    core_edges = 0;
    held_valid = 0;
    erdy_armed = 0;
    need_stopped = 0;
    abortable = 0;
    rate_bytes = '{0, 0};
    rate_first = '{0, 0};
    rate_last = '{0, 0};
    for (int i = 0; i < 256; i++) begin
      acked_packet[i] = 0;
      prime_taken[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $readmemh({"tests/cases/", test_name, ".cmd"}, program_words);
    $readmemh({"tests/cases/", test_name, ".dat"}, payload_bytes);
  end

  // core and port edge counts
  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    last_edge_was_port <= port_edge;
    if (port_edge) port_edges <= port_edges + 1;
  end

  // drive the link inputs at the start of each port cycle
  always @(negedge clk_core) begin
    if (!port_reset_pin) begin
      send_queue.delete();
      rx_valid <= 0;
      rx_sop <= 0;
      rx_eop <= 0;
      rx_error <= 0;
      rx_empty <= 0;
      rx_data <= 0;
      tx_ready <= 0;
    end else if (last_edge_was_port) begin
      if (send_queue.size() > 0) begin
        rx_valid <= 1;
        rx_data <= send_queue[0][31:0];
        rx_eop <= send_queue[0][32];
        rx_sop <= send_queue[0][33];
        rx_empty <= send_queue[0][35:34];
        rx_error <= send_queue[0][37] & send_queue[0][32];
      end else begin
        rx_valid <= 0;
        rx_sop <= 0;
        rx_eop <= 0;
        rx_error <= 0;
      end
      tx_ready <= (stall_percent == 0) || ((next_random() % 100) >= stall_percent);
    end
  end

  // receive direction: words accepted by the engine
  always @(posedge clk_core) begin
    if (port_edge && port_reset_pin) begin
      if (rx_valid && rx_ready && send_queue.size() > 0) begin
        if (send_queue[0][33]) sending_word0 <= send_queue[0][31:0];
        if (send_queue[0][32] && !send_queue[0][33] && (sending_word0[31:28] == ERDY || sending_word0[31:28] == NRDY)) begin
          string kind;
          kind = (sending_word0[31:28] == ERDY) ? "ERDY" : "NRDY";
          if (send_queue[0][37]) kind = {kind, " with rx_error"};
          $display("link%0d %s of stream %0d accepted at %0.3f ns", LINK, kind, sending_word0[15:0], $realtime);
        end
        if (send_queue[0][36] && send_queue[0][32]) begin
          erdy_armed <= 1;
          erdy_start <= core_edges;
        end
        void'(send_queue.pop_front());
      end
    end
  end

  // ERDY to first AR of this link
  always @(posedge clk_core) begin
    if (erdy_armed && ar_valid && ar_id == 4'(LINK)) begin
      erdy_armed <= 0;
      erdy_count <= erdy_count + 1;
      erdy_phases[(erdy_start % 256) / 16] <= 1;
      if (core_edges - erdy_start > max_erdy_cycles) max_erdy_cycles <= core_edges - erdy_start;
      $display("link%0d ERDY at core edge %0d (table phase %0d): first AR after %0d core cycles",
               LINK, erdy_start, (erdy_start % 256) / 16, core_edges - erdy_start);
    end
  end

  // Check the outputs in the bench's reset window, in which port_reset_pin is low
  always @(posedge clk_core) begin
    if (port_edge && check_reset) begin
      if (rx_ready) fail("rx_ready high while the link is in reset");
      if (tx_valid) fail("tx_valid high while the link is in reset");
    end
  end

  // transmit direction: packets from the engine
  always @(posedge clk_core) begin
    if (!port_reset_pin) begin
      packet_length <= 0;
      held_valid <= 0;
    end else if (port_edge) begin
      if (held_valid && (!tx_valid || held_word != {tx_sop, tx_eop, tx_empty, tx_data}))
        fail("tx word changed or withdrawn before it was taken");
      // the gapless data packet is a property of the functional clocks
      if (packet_is_data && packet_length > 0 && !tx_valid && !test_clocks)
        fail("tx_valid dropped inside a data packet");
      // leave out of the span figure a packet that waited for ready, or ran on the test clocks
      if (packet_length > 0 && (!tx_ready || test_clocks)) ready_dropped <= 1;
      held_valid <= tx_valid && !tx_ready;
      held_word <= {tx_sop, tx_eop, tx_empty, tx_data};
      if (tx_valid && tx_ready) take_word();
    end
  end

  task automatic take_word();
    int unsigned index;
    index = packet_length;
    if (tx_sop && index != 0) begin
      fail("sop inside a packet");
      index = 0;
    end
    if (!tx_sop && index == 0) begin
      fail("word without sop outside a packet");
      return;
    end
    if (index == 0) begin
      packet_is_data <= (tx_data[31:28] == DP);
      ready_dropped <= 0;
    end
    if (index == 3) first_payload_edge <= port_edges;
    if (index >= 260) begin
      fail("packet longer than 259 words");
      packet_length <= 0;
      return;
    end
    packet_words[index] = tx_data;
    if (tx_eop) begin
      packet_length <= 0;
      packet_is_data <= 0;
      finish_packet(index + 1, tx_empty, port_edges - first_payload_edge + 1, ready_dropped);
    end else begin
      packet_length <= index + 1;
    end
  endtask

  task automatic finish_packet(input int unsigned words, input logic [1:0] empty,
                               input int unsigned span, input logic stalled);
    int unsigned kind, endpoint, direction, length, slot;
    kind = packet_words[0][31:28];
    endpoint = packet_words[0][27:24];
    direction = packet_words[0][23];
    length = packet_words[1][26:16];
    if (packet_words[0][22:16] != 0 || packet_words[1][15:11] != 0 || packet_words[1][31:27] != 0
        || packet_words[2] != 0)
      fail($sformatf("reserved header bits set: %h %h %h", packet_words[0], packet_words[1], packet_words[2]));
    if (kind == DP) begin
      if (length < 1 || length > 1024 || words != 3 + (length + 3) / 4 || empty != (4 - length % 4) % 4) begin
        fail($sformatf("DP layout: length %0d, %0d words, empty %0d", length, words, empty));
        return;
      end
      if (length == 1024 && !stalled && span > max_packet_cycles) max_packet_cycles <= span;
      if (rate_bytes[0] == 0) rate_first[0] = first_payload_edge;
      rate_last[0] = port_edges;
      rate_bytes[0] += length;
    end else if (kind == ACK || kind == PRIME || kind == END) begin
      if (words != 3 || empty != 0 || length != 0) begin
        fail($sformatf("TP layout: type %0d, %0d words, empty %0d, length %0d", kind, words, empty, length));
        return;
      end
    end else begin
      fail($sformatf("engine sent packet type %0d", kind));
      return;
    end
    if (kind == PRIME) begin
      prime_log[prime_count % 256] = packet_words[0];
      prime_taken[prime_count % 256] = 0;
      prime_count++;
      $display("link%0d PRIME ep %0d dir %0d stream %0d", LINK, endpoint, direction, packet_words[0][15:0]);
      return;
    end
    if (inbox_tail[direction] - inbox_head[direction] >= 64) begin
      fail("inbox overflow");
      return;
    end
    slot = inbox_tail[direction] % 64;
    inbox_primes[direction][slot] = prime_count;
    for (int i = 0; i < 3; i++) inbox_header[direction][slot][i] = packet_words[i];
    if (kind == DP)
      for (int i = 0; i < (length + 3) / 4; i++) inbox_payload[direction][slot][i] = packet_words[3 + i];
    inbox_tail[direction] = inbox_tail[direction] + 1;
  endtask

  // packets to the engine
  task automatic send_transaction(input int kind, input int endpoint, input int direction, input int stream,
                                  input int seq_number, input int credit, input logic retry,
                                  input logic measure, input logic bad_crc = 0);
    logic [31:0] header [0:2];
    header[0] = {4'(kind), 4'(endpoint), 1'(direction), 7'd0, 16'(stream)};
    header[1] = {5'd0, 11'd0, 5'd0, retry, 5'(credit), 5'(seq_number)};
    header[2] = 0;
    send_header(header[0], header[1], measure, bad_crc);
  endtask

  // A header packet sent with rx_error arrives damaged into an ERDY for the next stream ID, which
  // the cases leave without a context, so that taking it writes an unexpected event. The link layer
  // then delivers the packet again intact, before any later packet.
  task automatic send_header(input logic [31:0] header0, input logic [31:0] header1, input logic measure,
                             input logic bad_crc);
    if (bad_crc) begin
      send_queue.push_back({1'b0, 1'b0, 2'd0, 1'b1, 1'b0, 4'(ERDY), header0[27:16], 16'(header0[15:0] + 1)});
      send_queue.push_back({1'b0, 1'b0, 2'd0, 1'b0, 1'b0, header1});
      send_queue.push_back({1'b1, 1'b0, 2'd0, 1'b0, 1'b1, 32'd0});
      $display("link%0d delivers packet %h %h again after its rx_error", LINK, header0, header1);
    end
    send_queue.push_back({1'b0, measure, 2'd0, 1'b1, 1'b0, header0});
    send_queue.push_back({1'b0, measure, 2'd0, 1'b0, 1'b0, header1});
    send_queue.push_back({1'b0, measure, 2'd0, 1'b0, 1'b1, 32'd0});
  endtask

  task automatic send_data(input int endpoint, input int stream, input int seq_number, input int packet,
                           input logic bad_crc);
    int unsigned length, offset, words;
    logic [31:0] word;
    length = program_words[packet_table() + 2 * packet];
    offset = program_words[packet_table() + 2 * packet + 1];
    words = (length + 3) / 4;
    send_queue.push_back({1'b0, 1'b0, 2'd0, 1'b1, 1'b0, {4'(DP), 4'(endpoint), 1'b1, 7'd0, 16'(stream)}});
    send_queue.push_back({1'b0, 1'b0, 2'd0, 1'b0, 1'b0, {5'd0, 11'(length), 5'd0, 1'b0, 5'd0, 5'(seq_number)}});
    send_queue.push_back({1'b0, 1'b0, 2'd0, 1'b0, 1'b0, 32'd0});
    for (int i = 0; i < words; i++) begin
      for (int b = 0; b < 4; b++)
        word[8 * b +: 8] = (4 * i + b < length) ? payload_bytes[offset + 4 * i + b] : 8'h00;
      if (bad_crc && i == 0) word = ~word;
      send_queue.push_back({bad_crc, 1'b0, 2'((4 - length % 4) % 4) & {2{i == words - 1}},
                            1'b0, i == words - 1, word});
    end
    if (rate_bytes[1] == 0) rate_first[1] = port_edges;
    rate_bytes[1] += length;
  endtask

  // packets that the engine must drop: 0 a DP of 32 bytes, 1 a TP of two words, 2 a TP of four words,
  // 3 a DP of 32 bytes that declares 1,024, 4 a DP cut short by the next packet's sop, 5 a DP of 600 words
  task automatic send_raw(input int unsigned kind, input logic [31:0] header0);
    int unsigned words, length;
    logic terminated;
    words = (kind == 1) ? 2 : (kind == 2) ? 4 : 3;
    length = (kind == 0) ? 32 : (kind == 3 || kind == 5) ? 1024 : 0;
    $display("link%0d sends malformed packet %0d, header %h", LINK, kind, header0);
    for (int i = 0; i < words; i++) begin
      logic [31:0] word;
      word = (i == 0) ? header0 : (i == 1) ? {5'd0, 11'(length), 16'd0} : 32'd0;
      send_queue.push_back({1'b0, 1'b0, 2'd0, i == 0, i == words - 1 && header0[31:28] != DP, word});
    end
    if (header0[31:28] == DP) begin
      words = (kind == 5) ? 600 : (kind == 4) ? 4 : 8;
      terminated = (kind != 4);
      for (int i = 0; i < words; i++)
        send_queue.push_back({1'b0, 1'b0, 2'd0, 1'b0, terminated && i == words - 1, 32'(i * 32'h01010101)});
    end
  endtask

  function automatic int unsigned packet_table();
    return program_words[14];
  endfunction

  function automatic int unsigned slot_first(input int unsigned slot);
    return program_words[program_words[15] + 2 * slot];
  endfunction

  function automatic int unsigned slot_packets(input int unsigned slot);
    return program_words[program_words[15] + 2 * slot + 1];
  endfunction

  // waits
  task automatic port_cycles(input int unsigned count);
    repeat (2 * count) @(negedge clk_core);
  endtask

  task automatic wait_packet(input int direction, input string what, output logic got);
    int unsigned waited;
    waited = 0;
    waiting[direction] = what;
    got = 0;
    while (inbox_head[direction] == inbox_tail[direction]) begin
      @(negedge clk_core);
      waited++;
      if (!core_reset_pin && abortable) begin
        waiting[direction] = "";
        return;
      end
      if (!port_reset_pin && release_port_abort) begin
        waiting[direction] = "";
        return;
      end
      if (waited > TIMEOUT) begin
        fail({"timed out waiting for ", what});
        return;
      end
    end
    got = 1;
    waiting[direction] = "";
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0) @(negedge clk_core);
  endtask

  task automatic drop_stale(input int direction, input int stream);
    while (inbox_head[direction] != inbox_tail[direction]) begin
      logic [31:0] header0;
      header0 = inbox_header[direction][inbox_head[direction] % 64][0];
      if ((header0[15:0] == stream || header0[15:0] == deselected_stream[direction]) && header0[31:28] != END)
        $display("link%0d drops a packet left from the last selection of stream %0d", LINK, stream);
      else
        fail($sformatf("unexpected packet %h before ERDY of stream %0d", header0, stream));
      inbox_head[direction]++;
    end
  endtask

  // wait until the engine holds a packet at the link with its first word not taken
  task automatic wait_held(input logic [31:0] header0);
    int unsigned waited;
    waited = 0;
    while (!(tx_valid && tx_sop && !tx_ready && tx_data[31:23] == header0[31:23]
             && tx_data[15:0] == header0[15:0])) begin
      @(negedge clk_core);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("timed out waiting for the engine to hold packet %h at the link", header0));
        return;
      end
    end
    $display("link%0d engine holds packet %h at the link", LINK, header0);
  endtask

  // the case's sequence number must be the device's own count of the stream's acknowledged DPs
  task automatic check_sequence(input int unsigned stream, input int unsigned base, input int unsigned first_seq);
    if (first_seq != base % 32)
      fail($sformatf("case gives stream %0d sequence number %0d at packet %0d", stream, first_seq, base));
  endtask

  // payload of a received DP against a packet of the case
  task automatic check_payload(input int unsigned stream, input int unsigned slot, input int unsigned packet,
                               input int unsigned slot_index, input logic [31:0] header1);
    int unsigned length, offset, mismatches;
    length = program_words[packet_table() + 2 * (slot_first(slot) + packet)];
    offset = program_words[packet_table() + 2 * (slot_first(slot) + packet) + 1];
    if (header1[26:16] != length) begin
      fail($sformatf("stream %0d packet %0d length %0d, expected %0d", stream, packet, header1[26:16], length));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < length; i++)
      if (inbox_payload[0][slot_index][i / 4][8 * (i % 4) +: 8] != payload_bytes[offset + i]) begin
        if (mismatches < 4)
          fail($sformatf("stream %0d packet %0d byte %0d is %h, expected %h", stream, packet, i,
                         inbox_payload[0][slot_index][i / 4][8 * (i % 4) +: 8], payload_bytes[offset + i]));
        mismatches++;
      end
  endtask

  // a session whose ACK reached the engine while the stream was not selected must see a copy
  task automatic check_copies(input int unsigned stream, input logic wanted, input int unsigned copies);
    if (wanted && copies == 0)
      fail($sformatf("stream %0d: no copy of the DP whose ACK the engine had to drop", stream));
  endtask

  // OUT endpoint: select, take DPs, acknowledge
  // Sequence numbers are the stream's packet counts modulo 32. After the device has deselected
  // the stream, a DP of that earlier selection can still arrive after the new ERDY, and the
  // engine then sends the DPs from the acknowledged position again, so up to STALE_LIMIT DPs
  // ahead of the expected one are dropped. A copy of a DP already taken, 1 to 4 behind the
  // expected number, is dropped and answered with ACK(expected, NUMP), as the interface
  // specification requires of the device.
  // The engine drops an ACK that arrives while the stream is not selected, so the device may have
  // taken DPs that the engine still counts as unacknowledged (options[18:16]). The session then
  // starts at the engine's number, which its ERDY carries, and the first DPs are copies.
  task automatic run_out(input int unsigned slot, input int unsigned endpoint, input int unsigned credit,
                         input int unsigned stream, input int unsigned limit, input int unsigned end_at,
                         input int unsigned retry_at, input int unsigned stall_at, input int unsigned options,
                         input int unsigned ack_delay, input int unsigned errored_at, input int unsigned first_seq);
    int unsigned base, expect_seq, acked_seq, packet, slot_index, kind, seq_number, expected;
    int unsigned window, behind, ahead, stale_left, taken, copies;
    logic retry_pending, retry_done, reselected, got, bad, early;
    logic [31:0] header [0:2];
    reselected = (deselected_stream[0] == stream);
    // a stream selected by an earlier ERDY may have its first DPs waiting already
    if (!options[4]) drop_stale(0, stream);
    taken = options[18:16];
    copies = 0;
    base = acked_packet[slot] - taken;
    check_sequence(stream, base, first_seq);
    expect_seq = taken;
    acked_seq = 0;
    retry_pending = 0;
    retry_done = 0;
    stale_left = reselected ? STALE_LIMIT : 0;
    window = (credit < MAX_AHEAD) ? credit : MAX_AHEAD;
    need_stopped = options[0] ? options[15:8] : 0;
    abortable = options[2];
    if (options[4]) begin
      $display("link%0d OUT stream %0d of ep %0d, selected by its waiting ERDY, credit %0d", LINK, stream, endpoint,
               credit);
    end else begin
      $display("link%0d OUT ERDY ep %0d stream %0d credit %0d from packet %0d", LINK, endpoint, stream, credit, base);
      send_transaction(ERDY, endpoint, 0, stream, base % 32, credit, 0, options[1]);
    end
    forever begin
      wait_packet(0, $sformatf("a DP or END of OUT stream %0d", stream), got);
      if (!got) return;
      slot_index = inbox_head[0] % 64;
      for (int i = 0; i < 3; i++) header[i] = inbox_header[0][slot_index][i];
      inbox_head[0]++;
      kind = header[0][31:28];
      seq_number = header[1][4:0];
      if (stopped_events < need_stopped)
        fail($sformatf("stream %0d restarted before the stopped event of its rewind (%0d of %0d seen)",
                       stream, stopped_events, need_stopped));
      need_stopped = 0;
      if (kind == DP && header[0][15:0] == deselected_stream[0] && header[0][15:0] != stream) begin
        $display("link%0d drops a DP of deselected stream %0d, seq_number %0d", LINK, deselected_stream[0], seq_number);
        continue;
      end
      if (header[0][27:24] != endpoint || header[0][15:0] != stream) begin
        fail($sformatf("packet %h %h for another endpoint or stream during stream %0d", header[0], header[1], stream));
        continue;
      end
      if (kind == END) begin
        race_judge(0, endpoint, stream, acked_packet[slot], end_at, slot_index, early);
        if (early) return;
        release_out_end(stream, acked_packet[slot], end_at, options);
        if (acked_packet[slot] != end_at)
          fail($sformatf("END of stream %0d after packet %0d, expected after %0d", stream, acked_packet[slot], end_at));
        $display("link%0d END stream %0d after %0d packets", LINK, stream, acked_packet[slot]);
        check_copies(stream, options[6], copies);
        return;
      end
      if (kind != DP) begin
        fail($sformatf("packet type %0d on an OUT endpoint", kind));
        continue;
      end
      expected = (base + expect_seq) % 32;
      if (retry_pending && seq_number != expected) continue;
      retry_pending = 0;
      if (seq_number != expected) begin
        behind = (expected - seq_number) % 32;
        ahead = (seq_number - expected) % 32;
        if (reselected && behind >= 1 && behind <= MAX_AHEAD && behind <= expect_seq) begin
          $display("link%0d answers a copy of stream %0d packet %0d with ACK(%0d)", LINK, stream,
                   base + expect_seq - behind, expected);
          check_payload(stream, slot, base + expect_seq - behind, slot_index, header[1]);
          copies++;
          acked_seq = expect_seq;
          acked_packet[slot] = base + acked_seq;
          send_transaction(ACK, endpoint, 0, stream, expected, credit, 0, 0);
        end else if (stale_left > 0 && ahead >= 1 && ahead < MAX_AHEAD) begin
          $display("link%0d drops stream %0d DP seq_number %0d of the earlier selection, expected %0d", LINK,
                   stream, seq_number, expected);
          stale_left--;
        end else begin
          fail($sformatf("stream %0d DP seq_number %0d, expected %0d", stream, seq_number, expected));
        end
        continue;
      end
      if (expect_seq >= acked_seq + window)
        fail($sformatf("stream %0d DP %0d beyond the credit of %0d from %0d", stream, base + expect_seq, window,
                       base + acked_seq));
      packet = base + expect_seq;
      if (packet >= slot_packets(slot)) begin
        fail($sformatf("stream %0d DP beyond its data (packet %0d)", stream, packet));
        continue;
      end
      check_payload(stream, slot, packet, slot_index, header[1]);
      expect_seq++;
      if (packet == retry_at && !retry_done) begin
        retry_done = 1;
        retry_pending = 1;
        expect_seq = expect_seq - 1;
        acked_seq = expect_seq;
        acked_packet[slot] = base + acked_seq;
        $display("link%0d asks stream %0d to retry from packet %0d", LINK, stream, packet);
        send_transaction(ACK, endpoint, 0, stream, (base + expect_seq) % 32, credit, 1, 0);
        continue;
      end
      if (packet >= stall_at) begin
        $display("link%0d holds the acknowledge of stream %0d packet %0d", LINK, stream, packet);
        check_copies(stream, options[6], copies);
        return;
      end

      // acknowledge the errored-at DP together with the next one, in one ACK with rx_error
      if (packet == errored_at) begin
        $display("link%0d holds the acknowledge of stream %0d packet %0d for the next", LINK, stream, packet);
        continue;
      end
      bad = (packet == errored_at + 1);
      if (bad)
        $display("link%0d sends ACK(%0d) of stream %0d packets %0d and %0d with rx_error", LINK,
                 (base + expect_seq) % 32, stream, packet - 1, packet);
      if (ack_delay != 0) port_cycles(ack_delay);
      acked_seq = expect_seq;
      acked_packet[slot] = base + acked_seq;
      send_transaction(ACK, endpoint, 0, stream, (base + expect_seq) % 32, credit, 0, 0, bad);
      if (acked_packet[slot] >= limit && options[5]) begin
        $display("link%0d selects stream %0d again after packet %0d, without NRDY", LINK, stream, packet);
        deselected_stream[0] = stream;
        check_copies(stream, options[6], copies);
        return;
      end
      if (acked_packet[slot] >= limit && options[3]) begin
        $display("link%0d leaves OUT stream %0d after packet %0d, without NRDY", LINK, stream, packet);
        check_copies(stream, options[6], copies);
        return;
      end
      if (acked_packet[slot] >= limit) begin
        if (bad) $display("link%0d NRDY stream %0d after packet %0d, with rx_error", LINK, stream, packet);
        else $display("link%0d NRDY stream %0d after packet %0d", LINK, stream, packet);
        send_transaction(NRDY, endpoint, 0, stream, 0, 0, 0, 0, bad);
        deselected_stream[0] = stream;
        check_copies(stream, options[6], copies);
        return;
      end
    end
  endtask

  // IN endpoint: select, send DPs on the engine's credit
  task automatic run_in(input int unsigned slot, input int unsigned endpoint, input int unsigned stream,
                        input int unsigned limit, input int unsigned end_at, input int unsigned error_at,
                        input int unsigned options, input int unsigned errored_at, input int unsigned first_seq);
    int unsigned base, next_seq, acked_seq, window_end, last, slot_index, kind, seq_number, credit;
    // reselection: 0 none, 1 the ACK held at the link comes next, 2 waiting for a new grant, 3 granted again
    int unsigned regrant_state, first_error, error_count, retries;
    logic [3:0] error_done;
    logic got, early;
    logic [31:0] header [0:2];
    if (!options[4]) drop_stale(1, stream);
    base = acked_packet[slot];
    if (options[25] && release_resume_valid) begin
      base = release_resume;
      acked_packet[slot] = base;
    end else begin
      check_sequence(stream, base, first_seq);
    end
    // with overrun the device sends on to its limit past the stream's last TRB
    last = (limit < end_at || options[6]) ? limit : end_at;
    need_stopped = options[0] ? options[15:8] : 0;
    abortable = options[2];
    first_error = error_at[15:0];
    release_in_options(options);
    error_count = (error_at[31:16] == 0) ? 1 : error_at[31:16];
    error_done = 0;
    retries = 0;
    regrant_state = 0;
    next_seq = 0;
    acked_seq = 0;
    window_end = 0;
    $display("link%0d IN ERDY ep %0d stream %0d from packet %0d", LINK, endpoint, stream, base);
    if (options[5]) begin
      reselect_in(slot, endpoint, stream, base, (last - base > 31) ? 31 : last - base);
      next_seq = 1;
      regrant_state = 1;
    end else if (options[4]) begin
      $display("link%0d IN stream %0d of ep %0d, selected by its waiting ERDY", LINK, stream, endpoint);
    end else begin
      send_transaction(ERDY, endpoint, 1, stream, base % 32, (last - base > 31) ? 31 : last - base, 0, options[1]);
    end
    forever begin
      while (next_seq < window_end && base + next_seq < last) begin
        logic bad;
        int unsigned error_index;
        error_index = base + next_seq - first_error;
        bad = (base + next_seq >= first_error) && error_index < error_count && !error_done[error_index % 4];
        if (bad) begin
          error_done[error_index % 4] = 1;
          $display("link%0d sends stream %0d packet %0d with a CRC error", LINK, stream, base + next_seq);
        end
        if (base + next_seq >= end_at)
          $display("link%0d sends stream %0d packet %0d past its last TRB", LINK, stream, base + next_seq);
        send_data(endpoint, stream, (base + next_seq) % 32, slot_first(slot) + base + next_seq, bad);
        next_seq++;
      end
      wait_packet(1, $sformatf("an ACK or END of IN stream %0d", stream), got);
      if (!got) begin
        if (release_port_abort) release_acked = base + acked_seq;
        return;
      end
      slot_index = inbox_head[1] % 64;
      for (int i = 0; i < 3; i++) header[i] = inbox_header[1][slot_index][i];
      inbox_head[1]++;
      kind = header[0][31:28];
      seq_number = header[1][4:0];
      credit = header[1][9:5];
      if (stopped_events < need_stopped)
        fail($sformatf("stream %0d restarted before the stopped event of its rewind (%0d of %0d seen)",
                       stream, stopped_events, need_stopped));
      need_stopped = 0;
      if (header[0][27:24] != endpoint || header[0][15:0] != stream) begin
        fail($sformatf("packet %h %h for another endpoint or stream during stream %0d", header[0], header[1], stream));
        continue;
      end
      if (regrant_state == 1) begin
        regrant_state = 2;
        if (kind != ACK || header[1][10] || seq_number != base % 32) begin
          fail($sformatf("IN stream %0d: packet %h %h where the ACK held at the link was expected", stream,
                         header[0], header[1]));
        end else begin
          window_end = credit;
          continue;
        end
      end
      if (kind == END) begin
        race_judge(1, endpoint, stream, base + acked_seq, end_at, slot_index, early);
        if (early) begin
          acked_packet[slot] = base + acked_seq;
          return;
        end
        // the order of the last ACK and END is free: collect ACKs still owed for DPs sent
        if (base + next_seq == end_at && acked_seq < next_seq) begin
          int unsigned waited;
          waited = 0;
          while (acked_seq < next_seq && waited < 400) begin
            @(negedge clk_core);
            waited++;
            if (inbox_head[1] != inbox_tail[1]) begin
              logic [31:0] late [0:2];
              for (int i = 0; i < 3; i++) late[i] = inbox_header[1][inbox_head[1] % 64][i];
              inbox_head[1]++;
              if (late[0][31:28] == ACK && late[0][15:0] == stream && !late[1][10]
                  && late[1][4:0] == (base + acked_seq + 1) % 32)
                acked_seq++;
              else
                fail($sformatf("packet %h %h after END of IN stream %0d", late[0], late[1], stream));
            end
          end
          if (acked_seq < next_seq)
            fail($sformatf("IN stream %0d: END without the ACK of its last %0d DPs", stream, next_seq - acked_seq));
        end
        if (base + acked_seq != end_at || (next_seq != acked_seq && !options[6]))
          fail($sformatf("END of IN stream %0d after packet %0d, expected after %0d", stream, base + acked_seq, end_at));
        $display("link%0d END stream %0d after %0d packets", LINK, stream, base + acked_seq);
        acked_packet[slot] = base + acked_seq;
        rate_last[1] = port_edges;
        return;
      end
      if (kind != ACK) begin
        fail($sformatf("packet type %0d on an IN endpoint", kind));
        continue;
      end
      if (credit > 2) fail($sformatf("IN stream %0d ACK grants %0d packets, more than two buffers", stream, credit));
      if (header[1][10]) begin
        retries++;
        $display("link%0d IN stream %0d: retry ACK(%0d, NUMP %0d)", LINK, stream, seq_number, credit);
        if (seq_number != (base + acked_seq) % 32)
          fail($sformatf("retry ACK of IN stream %0d for seq_number %0d, expected %0d", stream, seq_number,
                         (base + acked_seq) % 32));
        // a retry ACK restates the rest of the grant
        if (regrant_state == 0 && credit < window_end - acked_seq)
          fail($sformatf("retry ACK of IN stream %0d at packet %0d grants %0d, the rest of the grant is %0d", stream,
                         base + acked_seq, credit, window_end - acked_seq));
        // only the first of a row of errored DPs has the expected number and an answer
        if (error_count > 1 && retries > 1)
          fail($sformatf("IN stream %0d: %0d retry ACKs for a row of %0d errored DPs", stream, retries, error_count));
        // END alone answers a DP past the stream's last TRB
        if (options[6] && base + acked_seq == end_at)
          fail($sformatf("IN stream %0d: retry ACK for packet %0d past its last TRB", stream, base + acked_seq));
        if (regrant_state != 0)
          $display("link%0d IN stream %0d packet %0d answered with a retry after the reselection", LINK, stream,
                   base + acked_seq);
        if (regrant_state == 2 && credit != 0) regrant_state = 3;
        next_seq = acked_seq;
        window_end = acked_seq + credit;
        continue;
      end
      if (window_end == 0 && acked_seq == 0 && next_seq == 0) begin
        release_first_grant(stream, seq_number, credit);
        if (seq_number != base % 32)
          fail($sformatf("first ACK of IN stream %0d has seq_number %0d, expected %0d", stream, seq_number, base % 32));
        window_end = credit;
        continue;
      end
      if (seq_number == (base + acked_seq) % 32) begin
        if (regrant_state == 2 && credit != 0) begin
          $display("link%0d IN stream %0d granted again from packet %0d", LINK, stream, base + acked_seq);
          regrant_state = 3;
        end
        window_end = acked_seq + credit;
        continue;
      end
      if (seq_number != (base + acked_seq + 1) % 32 || acked_seq + 1 > next_seq) begin
        fail($sformatf("IN stream %0d ACK seq_number %0d after %0d accepted, %0d sent", stream, seq_number,
                       base + acked_seq, base + next_seq));
        continue;
      end
      if (regrant_state == 2)
        fail($sformatf("IN stream %0d packet %0d accepted before the engine granted it after the reselection",
                       stream, base + acked_seq));
      acked_seq++;
      acked_packet[slot] = base + acked_seq;
      window_end = acked_seq + credit;
      if (base + acked_seq >= limit && options[3]) begin
        $display("link%0d holds IN stream %0d after packet %0d", LINK, stream, base + acked_seq - 1);
        acked_packet[slot] = base + acked_seq;
        return;
      end
      if (base + acked_seq >= limit) begin
        wait_sent();
        if (base + acked_seq - 1 == errored_at)
          $display("link%0d NRDY IN stream %0d after packet %0d, with rx_error", LINK, stream, base + acked_seq - 1);
        else
          $display("link%0d NRDY IN stream %0d after packet %0d", LINK, stream, base + acked_seq - 1);
        send_transaction(NRDY, endpoint, 1, stream, 0, 0, 0, 0, base + acked_seq - 1 == errored_at);
        deselected_stream[1] = stream;
        rate_last[1] = port_edges;
        return;
      end
    end
  endtask

  // Select the stream with tx_ready held low and wait until the engine's first ACK is held at
  // the link. Then NRDY, ERDY and the first DP at once, under that ACK's grant, which the device
  // cannot tell from one of the new selection. tx_ready rises once the engine has taken the ERDY
  // and the DP's header, so the engine judges the DP with the earlier ACK still in its transmit path.
  task automatic reselect_in(input int unsigned slot, input int unsigned endpoint, input int unsigned stream,
                             input int unsigned packet, input int unsigned credit);
    int unsigned waited, payload_words;
    stall_percent = 100;
    port_cycles(2);
    send_transaction(ERDY, endpoint, 1, stream, packet % 32, credit, 0, 0);
    wait_held({4'(ACK), 4'(endpoint), 1'b1, 7'd0, 16'(stream)});
    $display("link%0d reselects IN stream %0d and sends packet %0d at once", LINK, stream, packet);
    send_transaction(NRDY, endpoint, 1, stream, 0, 0, 0, 0);
    send_transaction(ERDY, endpoint, 1, stream, packet % 32, credit, 0, 0);
    send_data(endpoint, stream, packet % 32, slot_first(slot) + packet, 0);
    payload_words = (program_words[packet_table() + 2 * (slot_first(slot) + packet)] + 3) / 4;
    waited = 0;
    while (send_queue.size() > payload_words && waited < TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (send_queue.size() > payload_words) fail("the engine did not take the ERDY and the DP header");
    stall_percent = 0;
  endtask

  // wait for a PRIME, in order among the PRIMEs of its endpoint
  task automatic wait_prime(input int unsigned endpoint, input int unsigned direction, input int unsigned stream);
    int unsigned waited;
    waited = 0;
    forever begin
      for (int i = (prime_count > 256) ? prime_count - 256 : 0; i < prime_count; i++) begin
        logic [31:0] entry;
        entry = prime_log[i % 256];
        if (prime_taken[i % 256] || entry[27:24] != endpoint || entry[23] != direction) continue;
        if (entry[15:0] != stream)
          fail($sformatf("PRIME of ep %0d stream %0d arrived ahead of stream %0d", endpoint, entry[15:0], stream));
        prime_taken[i % 256] = 1;
        return;
      end
      @(negedge clk_core);
      waited++;
      if (waited > PRIME_TIMEOUT) begin
        fail($sformatf("timed out waiting for PRIME of ep %0d stream %0d", endpoint, stream));
        return;
      end
    end
  endtask

  task automatic report_rate();
    for (int d = 0; d < 2; d++)
      if (rate_bytes[d] != 0 && rate_last[d] > rate_first[d])
        $display("link%0d %s rate %0d bytes in %0d port cycles, %0d.%02d bytes per port cycle",
                 LINK, d == 0 ? "tx" : "rx", rate_bytes[d], rate_last[d] - rate_first[d],
                 rate_bytes[d] / (rate_last[d] - rate_first[d]),
                 (rate_bytes[d] * 100 / (rate_last[d] - rate_first[d])) % 100);
  endtask

  // Release 1.2 link checks: OUT credit, sustained rate, a credit that shrinks
  // Every OUT ERDY and ACK that the engine takes is a grant. A DP must lie within the last grant
  // taken before it was first presented, or within one taken in the GRANT_MARGIN port cycles before,
  // since the engine may have started it on the grant before an ACK that it had not yet applied.
  localparam int OP_CREDIT_SHRINK = 'h41;
  localparam int OP_TAKE_FIRST = 'h42;
  localparam int GRANT_HISTORY = 64;
  localparam int GRANT_MARGIN = 32;
  localparam int HEADER_WORDS = 3;
  localparam int RATE_SKIP = 4;
  localparam int RATE_PACKETS = 256;

  logic [31:0] grant_word0 [0:GRANT_HISTORY - 1];
  logic [31:0] grant_word1 [0:GRANT_HISTORY - 1];
  int unsigned grant_edge [0:GRANT_HISTORY - 1];
  int unsigned grant_count = 0;

  // words at the pins, as the checks below count them
  logic [31:0] check_rx_word0;
  int unsigned check_rx_index = 0;
  int unsigned check_rx_sop_edge;
  logic [31:0] check_tx_word0;
  int unsigned check_tx_index = 0;
  int unsigned check_tx_sop_edge;
  int unsigned check_tx_presented_edge;
  logic        check_tx_held = 0;

  // sop edges of 1,024-byte DPs per direction (0 tx, 1 rx), and of transaction packets
  int unsigned rate_dp_edge [0:1][0:RATE_PACKETS - 1];
  int unsigned rate_dp_count [0:1] = '{0, 0};
  int unsigned rate_tp_edge [0:1][0:RATE_PACKETS - 1];
  int unsigned rate_tp_count [0:1] = '{0, 0};

  // distance of a DP's number from a grant's: within its NUMP (at most four), or one to four behind
  function automatic logic in_grant(input logic [31:0] word1, input logic [4:0] seq_number);
    int unsigned credit, distance;
    credit = (word1[9:5] > MAX_AHEAD) ? MAX_AHEAD : word1[9:5];
    distance = 5'(seq_number - word1[4:0]);
    return distance < credit || distance >= 32 - MAX_AHEAD;
  endfunction

  task automatic check_credit(input logic [31:0] word0, input logic [31:0] word1, input int unsigned presented);
    int last;
    logic allowed;
    last = -1;
    allowed = 0;
    for (int i = grant_count - 1; i >= 0 && i + GRANT_HISTORY >= grant_count; i--) begin
      int unsigned entry;
      entry = i % GRANT_HISTORY;
      if (grant_word0[entry][27:24] != word0[27:24] || grant_word0[entry][15:0] != word0[15:0]) continue;
      if (grant_edge[entry] > presented) continue;
      if (last < 0) last = entry;
      if (in_grant(grant_word1[entry], word1[4:0])) allowed = 1;
      if (grant_edge[entry] + GRANT_MARGIN <= presented) break;
    end
    if (last >= 0 && !allowed)
    begin
      string kind;
      if (grant_word0[last][31:28] == ERDY) kind = "ERDY";
      else kind = "ACK";
      fail($sformatf("OUT DP seq_number %0d of ep %0d stream %0d starts beyond the credit of %s(%0d, NUMP %0d)",
                     word1[4:0], word0[27:24], word0[15:0], kind, grant_word1[last][4:0], grant_word1[last][9:5]));
    end
  endtask

  // receive pins: grants and DPs
  always @(posedge clk_core) begin
    if (!port_reset_pin) begin
      check_rx_index = 0;
    end else if (port_edge && rx_valid && rx_ready) begin
      if (rx_sop) begin
        check_rx_word0 = rx_data;
        check_rx_index = 1;
        check_rx_sop_edge = port_edges;
      end else if (check_rx_index == 1) begin
        check_rx_index = 2;
        if (check_rx_word0[31:28] == DP && rx_data[26:16] == 1024 && rate_dp_count[1] < RATE_PACKETS) begin
          rate_dp_edge[1][rate_dp_count[1]] = check_rx_sop_edge;
          rate_dp_count[1]++;
        end
        if (check_rx_word0[31:28] != DP && rate_tp_count[1] < RATE_PACKETS) begin
          rate_tp_edge[1][rate_tp_count[1]] = check_rx_sop_edge;
          rate_tp_count[1]++;
        end
        if (!check_rx_word0[23] && (check_rx_word0[31:28] == ACK || check_rx_word0[31:28] == ERDY)) begin
          grant_word0[grant_count % GRANT_HISTORY] = check_rx_word0;
          grant_word1[grant_count % GRANT_HISTORY] = rx_data;
        end
      end else begin
        check_rx_index++;
      end
      // a grant counts once its packet is taken whole and without rx_error
      if (rx_eop && check_rx_index == HEADER_WORDS && !rx_error && !check_rx_word0[23]
          && (check_rx_word0[31:28] == ACK || check_rx_word0[31:28] == ERDY)) begin
        grant_edge[grant_count % GRANT_HISTORY] = port_edges;
        grant_count++;
      end
      if (rx_eop) check_rx_index = 0;
    end
  end

  // transmit pins: OUT DPs against the grants, and the packets for the rate
  always @(posedge clk_core) begin
    if (!port_reset_pin) begin
      check_tx_index = 0;
      check_tx_held = 0;
    end else if (port_edge) begin
      if (tx_valid && tx_sop && !check_tx_held) check_tx_presented_edge = port_edges;
      check_tx_held = tx_valid && !tx_ready;
      if (tx_valid && tx_ready) begin
        if (tx_sop) begin
          check_tx_word0 = tx_data;
          check_tx_index = 1;
          check_tx_sop_edge = port_edges;
        end else if (check_tx_index == 1) begin
          check_tx_index = 2;
          if (check_tx_word0[31:28] == DP && !check_tx_word0[23])
            check_credit(check_tx_word0, tx_data, check_tx_presented_edge);
          if (check_tx_word0[31:28] == DP && tx_data[26:16] == 1024 && rate_dp_count[0] < RATE_PACKETS) begin
            rate_dp_edge[0][rate_dp_count[0]] = check_tx_sop_edge;
            rate_dp_count[0]++;
          end
          if (check_tx_word0[31:28] != DP && rate_tp_count[0] < RATE_PACKETS) begin
            rate_tp_edge[0][rate_tp_count[0]] = check_tx_sop_edge;
            rate_tp_count[0]++;
          end
        end
        if (tx_eop) check_tx_index = 0;
      end
    end
  end

  // Sustained rate of one direction over the window in which both directions run: from the later
  // of the two directions' DP RATE_SKIP to the earlier of their RATE_SKIP-th DPs before the last.
  // It counts port cycles between the sops of the first and last of this direction's 1,024-byte DPs
  // in the window, against the link rate of the DPs between and the transaction packets that
  // started among them.
  task automatic sustained_rate(input int direction, output int unsigned span, output int unsigned packets,
                                output int unsigned limit, output logic both);
    int unsigned opening, closing, first, last, transactions;
    int other, first_index, last_index;
    span = 0;
    packets = 0;
    limit = 0;
    both = 0;
    other = 1 - direction;
    if (rate_dp_count[direction] < 2 * RATE_SKIP + 2 || rate_dp_count[other] < 2 * RATE_SKIP + 2) return;
    opening = rate_dp_edge[direction][RATE_SKIP];
    if (rate_dp_edge[other][RATE_SKIP] > opening) opening = rate_dp_edge[other][RATE_SKIP];
    closing = rate_dp_edge[direction][rate_dp_count[direction] - 1 - RATE_SKIP];
    if (rate_dp_edge[other][rate_dp_count[other] - 1 - RATE_SKIP] < closing)
      closing = rate_dp_edge[other][rate_dp_count[other] - 1 - RATE_SKIP];
    $display("link%0d %s: %0d DPs of 1,024 bytes from port cycle %0d to %0d, window of both directions %0d to %0d", LINK,
             direction == 0 ? "tx" : "rx", rate_dp_count[direction], rate_dp_edge[direction][0],
             rate_dp_edge[direction][rate_dp_count[direction] - 1], opening, closing);
    first_index = -1;
    last_index = -1;
    for (int i = 0; i < rate_dp_count[direction]; i++)
      if (rate_dp_edge[direction][i] >= opening && rate_dp_edge[direction][i] <= closing) begin
        if (first_index < 0) first_index = i;
        last_index = i;
      end
    if (first_index < 0 || last_index <= first_index) return;
    both = 1;
    first = rate_dp_edge[direction][first_index];
    last = rate_dp_edge[direction][last_index];
    span = last - first;
    packets = last_index - first_index;
    transactions = 0;
    for (int i = 0; i < rate_tp_count[direction]; i++)
      if (rate_tp_edge[direction][i] >= first && rate_tp_edge[direction][i] < last) transactions++;
    limit = packets * (256 + HEADER_WORDS) + transactions * HEADER_WORDS;
  endtask

  // Take only the first word of a packet that the engine holds at the link, then hold tx_ready low.
  // The stall starts at the port edge that takes the word, before the next word can be taken.
  task automatic take_first(input logic [31:0] header0);
    int unsigned waited;
    wait_held(header0);
    stall_percent = 0;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(port_edge && tx_valid && tx_ready && tx_sop) && waited <= TIMEOUT);
    stall_percent = 100;
    if (waited > TIMEOUT) fail($sformatf("timed out waiting for the link to take the first word of packet %h", header0));
    else $display("link%0d takes the first word of packet %h and holds tx_ready low", LINK, tx_data);
  endtask

  // ERDY(seq, NUMP 4), the four DPs, then ACK(seq + 1, NUMP 1) alone: no DP may start for quiet
  // port cycles. Then ACK(seq + 1, NUMP 4) with retry, after which OP_OUT goes on from DP 1.
  task automatic run_out_shrink(input int unsigned slot, input int unsigned endpoint, input int unsigned stream,
                                input int unsigned quiet, input int unsigned first_seq);
    int unsigned base, slot_index;
    logic got;
    logic [31:0] header [0:2];
    base = acked_packet[slot];
    check_sequence(stream, base, first_seq);
    $display("link%0d OUT ERDY ep %0d stream %0d credit 4 from packet %0d, to be answered by ACK(%0d, NUMP 1)", LINK,
             endpoint, stream, base, base + 1);
    send_transaction(ERDY, endpoint, 0, stream, base % 32, 4, 0, 0);
    for (int k = 0; k < 4; k++) begin
      wait_packet(0, $sformatf("DP %0d of OUT stream %0d", base + k, stream), got);
      if (!got) return;
      slot_index = inbox_head[0] % 64;
      for (int i = 0; i < 3; i++) header[i] = inbox_header[0][slot_index][i];
      inbox_head[0]++;
      if (header[0][31:28] != DP || header[0][27:24] != endpoint || header[0][15:0] != stream
          || header[1][4:0] != 5'(base + k)) begin
        fail($sformatf("packet %h %h where DP %0d of OUT stream %0d was expected", header[0], header[1], base + k,
                       stream));
        return;
      end
      check_payload(stream, slot, base + k, slot_index, header[1]);
    end
    $display("link%0d takes DP %0d of stream %0d, drops the three after it and sends ACK(%0d, NUMP 1)", LINK, base,
             stream, base + 1);
    send_transaction(ACK, endpoint, 0, stream, (base + 1) % 32, 1, 0, 0);
    acked_packet[slot] = base + 1;
    for (int i = 0; i < 2 * quiet; i++) begin
      @(negedge clk_core);
      if (inbox_head[0] != inbox_tail[0]) begin
        for (int w = 0; w < 3; w++) header[w] = inbox_header[0][inbox_head[0] % 64][w];
        inbox_head[0]++;
        fail($sformatf("packet %h %h of OUT stream %0d after ACK(%0d, NUMP 1), before a further ACK", header[0],
                       header[1], stream, base + 1));
      end
    end
    $display("link%0d asks stream %0d to retry from packet %0d with NUMP 4", LINK, stream, base + 1);
    send_transaction(ACK, endpoint, 0, stream, (base + 1) % 32, 4, 1, 0);
  endtask

  // A selection that meets a doorbell
  // Software posts TRBs and rings the doorbell while the device has the stream selected, and the
  // device ignores a PRIME for the stream it has selected. So the selection must move the posted
  // TRBs, or its END must reach the link ahead of the doorbell's PRIME; the device then selects the
  // stream again on that PRIME. OP_RACE gives the next session's packet before the posted TRBs,
  // where such an END may come, and OP_UNLESS_EARLY skips the words of the selection that follows
  // unless the last session ended there.
  localparam int OP_RACE = 'h43;
  localparam int OP_UNLESS_EARLY = 'h44;

  int unsigned race_end = NONE;
  logic        race_early = 0;

  // Judge an END at the race point, and fail if a PRIME of the stream that the device has not
  // taken reached the link ahead of it
  task automatic race_judge(input int direction, input int unsigned endpoint, input int unsigned stream,
                            input int unsigned acked, input int unsigned end_at, input int unsigned slot_index,
                            output logic early);
    int unsigned first;
    string name;
    early = 0;
    if (race_end == NONE) return;
    name = direction ? "IN" : "OUT";
    race_early = (acked == race_end && acked != end_at);
    race_end = NONE;
    if (!race_early) begin
      if (acked == end_at)
        $display("link%0d %s stream %0d moves the TRBs of the doorbell in the same selection", LINK, name, stream);
      return;
    end
    early = 1;
    first = (prime_count > 256) ? prime_count - 256 : 0;
    for (int unsigned i = first; i < inbox_primes[direction][slot_index]; i++)
      if (!prime_taken[i % 256] && prime_log[i % 256][27:24] == endpoint && prime_log[i % 256][23] == direction
          && prime_log[i % 256][15:0] == stream) begin
        fail($sformatf("END of %s stream %0d after packet %0d follows the PRIME of the doorbell whose TRBs end after packet %0d",
                       name, stream, acked, end_at));
        return;
      end
    $display("link%0d END of %s stream %0d after packet %0d comes ahead of the doorbell's PRIME; the device selects it again",
             LINK, name, stream, acked);
  endtask

  // Prompt IN ACKs after a transmit stall
  // The device raises tx_ready after holding it low and counts the ACKs of the stream that reach it
  // within a bound. An ACK owed for an accepted DP of 1,024 bytes whose write bursts have all started
  // must not wait for the engine's walk to the next TRB that it owns.
  localparam int OP_ACK_PROMPT = 'h48;

  task automatic ack_prompt(input int unsigned stream, input int unsigned wanted, input int unsigned bound);
    int unsigned first, seen;
    string numbers;
    first = inbox_tail[1];
    stall_percent = 0;
    $display("link%0d raises tx_ready and waits %0d port cycles for %0d ACKs of IN stream %0d", LINK, bound, wanted,
             stream);
    port_cycles(bound);
    seen = 0;
    numbers = "";
    for (int unsigned i = first; i != inbox_tail[1]; i++) begin
      if (inbox_header[1][i % 64][0][31:28] != ACK || inbox_header[1][i % 64][0][15:0] != stream) continue;
      seen++;
      numbers = {numbers, $sformatf(" %0d", inbox_header[1][i % 64][1][4:0])};
    end
    $display("link%0d took %0d ACKs of IN stream %0d after tx_ready rose:%s", LINK, seen, stream, numbers);
    if (seen < wanted)
      fail($sformatf("IN stream %0d: %0d of %0d owed ACKs within %0d port cycles of tx_ready rising", stream, seen,
                     wanted, bound));
  endtask

  // OUT END bound after a deselection
  // From the port cycle in which the engine takes the last word of NRDY(s), or of an ERDY for
  // another stream of the endpoint while s is selected, an END of s may start on the link for at
  // most END_BOUND port cycles. The watch of s ends once an END of s has started or an ERDY for s is
  // taken again, since a later END of s then ends the new selection, except in the reselect sweep
  // below.
  localparam int END_BOUND = 8;

  int unsigned bound_edges = 0;
  logic [31:0] bound_rx_word0;
  int unsigned bound_rx_index = 0;
  logic        bound_tx_held = 0;
  int          bound_selected [0:15];
  int          bound_stream [0:15];
  int unsigned bound_edge [0:15];
  logic        bound_by_erdy [0:15];

  // the last packet that the engine took whole, and the port cycle of its last word
  logic [31:0] bound_last_word0 = 0;
  int unsigned bound_last_edge = 0;

  // END withdrawn behind a held packet
  // tx_ready rises withdraw_low port cycles after the engine takes the packet that starts with
  // withdraw_word0. The monitor below raises it, so that a low of 0 lets the held word move at
  // the next port edge.
  logic        withdraw_watch = 0;
  logic [31:0] withdraw_word0 = 0;
  int unsigned withdraw_low = 0;
  logic        withdraw_rise_armed = 0;
  int unsigned withdraw_rise_edge = 0;
  logic        withdraw_end_seen = 0;
  int unsigned withdraw_end_late = 0;
  int unsigned withdraw_rounds = 0;
  int unsigned withdraw_sent = 0;
  int unsigned withdraw_dropped_held = 0;

  // END of the old selection after a reselection
  // At the pins an END of s after ERDY(s) looks like the end of the new selection. A selection
  // reads the TRB at its fetch position, which the NRDY took back to the acknowledged position,
  // and ends only on a TRB it has read and found not to be the engine's (OUT steps 5 and 6). So
  // an END of s first offered after the NRDY and before the last R beat of a TRB read of s's ring
  // whose AR came after the ERDY is of the old selection, and the bound holds it. The sweep rings
  // no doorbell meanwhile, so no prefetch stands in for that read. With s's ring empty the new
  // selection sends exactly one END.
  localparam int TRB_READ_ID = 4;
  localparam int RESELECT_ARMED = 0;
  localparam int RESELECT_DESELECTED = 1;
  localparam int RESELECT_SELECTED = 2;
  localparam int RESELECT_READ = 3;

  logic        reselect_watch = 0;
  int unsigned reselect_endpoint = 0;
  int unsigned reselect_stream = 0;
  logic [47:0] reselect_ring_base = 0;
  int unsigned reselect_ring_bytes = 0;
  int unsigned reselect_phase = RESELECT_ARMED;
  int unsigned reselect_nrdy_edge = 0;
  int unsigned reselect_erdy_edge = 0;
  int unsigned reselect_read_edge = 0;
  int unsigned reselect_old_ends = 0;
  int unsigned reselect_new_ends = 0;
  int unsigned reselect_rounds = 0;
  int unsigned reselect_dropped_inside = 0;

  // the ERDY of the reselection, sent a given number of port cycles after the NRDY's last word
  logic        reselect_send_armed = 0;
  int unsigned reselect_send_gap = 0;
  int unsigned reselect_send_edge = 0;
  int unsigned reselect_seq = 0;
  int unsigned reselect_credit = 0;

  // TRB reads in AR order, each marked if it reads the reselected ring after the ERDY
  logic        trb_read_marks [$];

  initial
    for (int e = 0; e < 16; e++) begin
      bound_selected[e] = -1;
      bound_stream[e] = -1;
    end

  always @(posedge clk_core) begin
    // TRB reads of the reselected ring
    // Judge AR and R ahead of this edge's packets, so that an AR in the core cycle that takes the
    // ERDY's last word is not counted as the new selection's.
    if (!core_reset_pin) begin
      trb_read_marks.delete();
    end else begin
      if (ar_valid && ar_ready && ar_id == TRB_READ_ID)
        trb_read_marks.push_back(reselect_watch && reselect_phase == RESELECT_SELECTED && ar_addr >= reselect_ring_base
                                 && ar_addr < reselect_ring_base + 48'(reselect_ring_bytes));
      if (r_valid && r_ready && r_id == TRB_READ_ID && r_last && trb_read_marks.size() > 0)
        if (trb_read_marks.pop_front() && reselect_watch && reselect_phase == RESELECT_SELECTED) begin
          reselect_phase = RESELECT_READ;
          reselect_read_edge = bound_edges;
          $display("link%0d TRB read of OUT stream %0d after its ERDY returns %0d port cycles after the NRDY", LINK,
                   reselect_stream, reselect_read_edge - reselect_nrdy_edge);
        end
    end

    if (!port_reset_pin) begin
      bound_rx_index = 0;
      bound_tx_held = 0;
      reselect_send_armed = 0;
      for (int e = 0; e < 16; e++) begin
        bound_selected[e] = -1;
        bound_stream[e] = -1;
      end
    end else if (port_edge) begin
      bound_edges++;

      // packets taken whole
      if (rx_valid && rx_ready) begin
        if (rx_sop) begin
          bound_rx_word0 = rx_data;
          bound_rx_index = 0;
        end
        bound_rx_index++;
        if (rx_eop) begin
          if (!rx_error && bound_rx_index == HEADER_WORDS) begin
            bound_last_word0 = bound_rx_word0;
            bound_last_edge = bound_edges;
            if (!bound_rx_word0[23]) bound_received(bound_rx_word0);
            if (withdraw_watch && bound_rx_word0 == withdraw_word0) begin
              withdraw_watch = 0;
              withdraw_rise_edge = bound_edges + withdraw_low;
              withdraw_rise_armed = 1;
            end
          end
          bound_rx_index = 0;
        end
      end

      // send the reselecting ERDY
      if (reselect_send_armed && reselect_phase == RESELECT_DESELECTED && bound_edges == reselect_send_edge) begin
        reselect_send_armed = 0;
        send_transaction(ERDY, reselect_endpoint, 0, reselect_stream, reselect_seq, reselect_credit, 0, 0);
      end

      // first offer of an OUT END
      if (tx_valid && tx_sop && !bound_tx_held && tx_data[31:28] == END && !tx_data[23]) bound_end(tx_data);
      bound_tx_held = tx_valid && !tx_ready;
      if (withdraw_rise_armed && bound_edges == withdraw_rise_edge) begin
        withdraw_rise_armed = 0;
        stall_percent = 0;
      end
    end
  end

  task automatic bound_received(input logic [31:0] word0);
    int unsigned endpoint;
    int stream;
    endpoint = word0[27:24];
    stream = word0[15:0];
    if (reselect_watch && endpoint == reselect_endpoint && stream == reselect_stream) begin
      if (word0[31:28] == NRDY && reselect_phase == RESELECT_ARMED) begin
        reselect_phase = RESELECT_DESELECTED;
        reselect_nrdy_edge = bound_edges;
        reselect_send_edge = bound_edges + reselect_send_gap - 1;
      end else if (word0[31:28] == ERDY && reselect_phase == RESELECT_DESELECTED) begin
        reselect_phase = RESELECT_SELECTED;
        reselect_erdy_edge = bound_edges;
      end
    end
    if (word0[31:28] == ERDY) begin
      if (bound_stream[endpoint] == stream) bound_stream[endpoint] = -1;
      if (bound_selected[endpoint] >= 0 && bound_selected[endpoint] != stream)
        bound_open(endpoint, bound_selected[endpoint], 1);
      bound_selected[endpoint] = stream;
    end else if (word0[31:28] == NRDY) begin
      bound_open(endpoint, stream, 0);
      if (bound_selected[endpoint] == stream) bound_selected[endpoint] = -1;
    end
  endtask

  task automatic bound_open(input int unsigned endpoint, input int stream, input logic by_erdy);
    bound_stream[endpoint] = stream;
    bound_edge[endpoint] = bound_edges;
    bound_by_erdy[endpoint] = by_erdy;
  endtask

  task automatic bound_end(input logic [31:0] word0);
    int unsigned endpoint, late;
    int stream;
    endpoint = word0[27:24];
    stream = word0[15:0];
    if (reselect_watch && endpoint == reselect_endpoint && stream == reselect_stream) begin
      reselect_end();
      return;
    end
    if (bound_selected[endpoint] == stream) bound_selected[endpoint] = -1;
    if (bound_stream[endpoint] != stream) return;
    bound_stream[endpoint] = -1;
    late = bound_edges - bound_edge[endpoint];
    withdraw_end_late = late;
    withdraw_end_seen = 1;
    if (late > END_BOUND)
      fail($sformatf("END of OUT stream %0d of DEVICE_EP %0d starts %0d port cycles after the last word of the %s that deselected it, beyond %0d",
                     stream, endpoint, late, bound_by_erdy[endpoint] ? "ERDY" : "NRDY", END_BOUND));
    else
      $display("link%0d END of deselected OUT stream %0d starts %0d port cycles after the %s", LINK, stream, late,
               bound_by_erdy[endpoint] ? "ERDY" : "NRDY");
  endtask

  // an END of the reselected stream, judged by the phase in which it is first offered
  task automatic reselect_end();
    int unsigned late;
    bound_stream[reselect_endpoint] = -1;
    if (reselect_phase == RESELECT_READ) begin
      reselect_new_ends++;
      bound_selected[reselect_endpoint] = -1;
      $display("link%0d END of the new selection of OUT stream %0d starts %0d port cycles after its TRB read", LINK,
               reselect_stream, bound_edges - reselect_read_edge);
      return;
    end
    reselect_old_ends++;
    if (reselect_phase == RESELECT_ARMED) begin
      $display("link%0d END of OUT stream %0d starts before its NRDY", LINK, reselect_stream);
      return;
    end
    late = bound_edges - reselect_nrdy_edge;
    withdraw_end_late = late;
    withdraw_end_seen = 1;
    if (reselect_old_ends > 1)
      fail($sformatf("a second END of OUT stream %0d of DEVICE_EP %0d starts %0d port cycles after the NRDY, before the TRB read of the selection that ERDY(%0d) made",
                     reselect_stream, reselect_endpoint, late, reselect_stream));
    else if (late > END_BOUND && reselect_phase == RESELECT_DESELECTED)
      fail($sformatf("END of OUT stream %0d of DEVICE_EP %0d starts %0d port cycles after the last word of the NRDY that deselected it, beyond %0d",
                     reselect_stream, reselect_endpoint, late, END_BOUND));
    else if (late > END_BOUND)
      fail($sformatf("END of OUT stream %0d of DEVICE_EP %0d starts %0d port cycles after the last word of the NRDY that deselected it, beyond %0d, and before the TRB read of the selection that ERDY(%0d) made %0d port cycles after that NRDY",
                     reselect_stream, reselect_endpoint, late, END_BOUND, reselect_stream,
                     reselect_erdy_edge - reselect_nrdy_edge));
    else
      $display("link%0d END of deselected OUT stream %0d starts %0d port cycles after the NRDY, before the TRB read of its new selection",
               LINK, reselect_stream, late);
  endtask

  // One round of the END sweep
  // The device holds an IN ACK at the link with some of its words taken, acknowledges the OUT
  // stream's last DP, which ends its TRBs, and deselects the stream gap port cycles later by NRDY or
  // by ERDY for another stream of the endpoint. tx_ready stays low for low port cycles after the
  // deselecting packet's last word. The old END must start within the bound or never. A reselect
  // round deselects by NRDY and selects the stream again by ERDY erdy_gap port cycles after the
  // NRDY's last word, and then takes the END of the new selection.
  localparam int OP_END_WITHDRAW = 'h45;
  localparam int OP_END_WITHDRAW_REACH = 'h46;
  localparam int OP_END_RESELECT = 'h47;
  localparam int WITHDRAW_SETTLE = 60;

  // let exactly one word move, then hold tx_ready low again
  task automatic take_one_word();
    int unsigned waited;
    stall_percent = 0;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(port_edge && tx_valid && tx_ready) && waited <= TIMEOUT);
    stall_percent = 100;
    if (waited > TIMEOUT) fail("timed out waiting for the link to take a word");
  endtask

  task automatic end_withdraw(input int unsigned slot, input int unsigned endpoint, input int unsigned credit,
                              input int unsigned stream, input logic by_erdy, input int unsigned taken,
                              input int unsigned gap, input int unsigned low, input int unsigned in_endpoint,
                              input int unsigned in_seq, input int unsigned in_stream, input int unsigned other_stream,
                              input int unsigned other_seq, input int unsigned other_credit,
                              input logic reselect = 0, input int unsigned erdy_gap = 0,
                              input int unsigned reselect_sequence = 0, input logic [47:0] ring_base = 0,
                              input int unsigned ring_bytes = 0);
    int unsigned acked_edge, deselect_edge, slot_index, waited, ends_taken;
    logic got;
    logic [31:0] header [0:2];
    logic [31:0] end_word0;

    // hold the IN ACK at the link
    stall_percent = 100;
    port_cycles(2);
    send_transaction(ERDY, in_endpoint, 1, in_stream, in_seq, 2, 0, 0);
    wait_held({4'(ACK), 4'(in_endpoint), 1'b1, 7'd0, 16'(in_stream)});
    for (int i = 0; i < taken; i++) take_one_word();

    // acknowledge, then deselect
    withdraw_end_seen = 0;
    send_transaction(ACK, endpoint, 0, stream, (acked_packet[slot] + 1) % 32, credit, 0, 0);
    acked_packet[slot]++;
    wait_sent();
    acked_edge = bound_last_edge;
    port_cycles(gap);
    withdraw_low = low;
    if (by_erdy) withdraw_word0 = {4'(ERDY), 4'(endpoint), 1'b0, 7'd0, 16'(other_stream)};
    else withdraw_word0 = {4'(NRDY), 4'(endpoint), 1'b0, 7'd0, 16'(stream)};
    withdraw_watch = 1;
    if (reselect) begin
      check_sequence(stream, acked_packet[slot], reselect_sequence);
      reselect_endpoint = endpoint;
      reselect_stream = stream;
      reselect_ring_base = ring_base;
      reselect_ring_bytes = ring_bytes;
      reselect_phase = RESELECT_ARMED;
      reselect_old_ends = 0;
      reselect_new_ends = 0;
      reselect_send_gap = erdy_gap;
      reselect_seq = reselect_sequence;
      reselect_credit = credit;
      reselect_send_armed = 1;
      reselect_watch = 1;
    end
    if (by_erdy) send_transaction(ERDY, endpoint, 0, other_stream, other_seq, other_credit, 0, 0);
    else send_transaction(NRDY, endpoint, 0, stream, 0, 0, 0, 0);
    deselected_stream[0] = stream;

    // let tx_ready rise late
    wait_sent();
    deselect_edge = bound_last_edge;
    if (reselect) begin
      waited = 0;
      while (reselect_phase < RESELECT_SELECTED && waited <= TIMEOUT) begin
        @(negedge clk_core);
        waited++;
      end
      if (reselect_phase < RESELECT_SELECTED) fail($sformatf("the ERDY that selects OUT stream %0d again was not taken", stream));
      deselect_edge = reselect_nrdy_edge;
    end
    while (bound_edges < deselect_edge + low + WITHDRAW_SETTLE) @(negedge clk_core);
    if (withdraw_watch || withdraw_rise_armed) fail("tx_ready did not rise after the deselecting packet");
    withdraw_rounds++;
    if (reselect)
      $display("link%0d NRDY %0d port cycles after the ACK of stream %0d, its ERDY taken %0d after the NRDY, tx_ready low for %0d more with %0d words of the IN ACK taken: old END %s",
               LINK, deselect_edge - acked_edge, stream, reselect_erdy_edge - reselect_nrdy_edge, low, taken,
               withdraw_end_seen ? $sformatf("starts after %0d", withdraw_end_late) : "dropped");
    else
      $display("link%0d %s %0d port cycles after the ACK of stream %0d, tx_ready low for %0d more with %0d words of the IN ACK taken: END %s",
               LINK, by_erdy ? "ERDY" : "NRDY", deselect_edge - acked_edge, stream, low, taken,
               withdraw_end_seen ? $sformatf("starts after %0d", withdraw_end_late) : "dropped");

    // judge the held IN ACK
    wait_packet(1, $sformatf("the ACK of IN stream %0d held at the link", in_stream), got);
    if (got) begin
      slot_index = inbox_head[1] % 64;
      for (int i = 0; i < 3; i++) header[i] = inbox_header[1][slot_index][i];
      inbox_head[1]++;
      if (header[0][31:28] != ACK || header[0][27:24] != in_endpoint || header[0][15:0] != in_stream
          || header[1][4:0] != in_seq || header[1][10])
        fail($sformatf("packet %h %h where ACK(%0d) of IN stream %0d was expected", header[0], header[1], in_seq,
                       in_stream));
    end

    // take the old END if it started
    // An END left behind fails the next round, whose first packet of the stream must be its DP.
    if (withdraw_end_seen) withdraw_sent++;
    else if (low + 2 > END_BOUND) withdraw_dropped_held++;
    end_word0 = {4'(END), 4'(endpoint), 1'b0, 7'd0, 16'(stream)};
    if (!reselect) begin
      if (inbox_head[0] != inbox_tail[0] && inbox_header[0][inbox_head[0] % 64][0] == end_word0) inbox_head[0]++;
    end else begin
      // wait for the new selection's END, then take every END of the stream
      // The settle lets a second END of the new selection show before the count.
      reselect_rounds++;
      if (!withdraw_end_seen && low + 2 > END_BOUND && reselect_erdy_edge - reselect_nrdy_edge <= END_BOUND)
        reselect_dropped_inside++;
      waited = 0;
      while (reselect_new_ends == 0 && waited <= TIMEOUT) begin
        @(negedge clk_core);
        waited++;
      end
      port_cycles(WITHDRAW_SETTLE);
      ends_taken = 0;
      while (inbox_head[0] != inbox_tail[0] && inbox_header[0][inbox_head[0] % 64][0] == end_word0) begin
        inbox_head[0]++;
        ends_taken++;
      end
      reselect_watch = 0;
      $display("link%0d took %0d ENDs of OUT stream %0d: %0d of the old selection, %0d of the new one", LINK,
               ends_taken, stream, reselect_old_ends, reselect_new_ends);
      if (reselect_phase != RESELECT_READ)
        fail($sformatf("no TRB read of the ring of OUT stream %0d returned after the ERDY that selected it again",
                       stream));
      if (reselect_new_ends != 1)
        fail($sformatf("%0d ENDs of OUT stream %0d of DEVICE_EP %0d start after the TRB read of the selection that ERDY(%0d) made, where its empty ring gives exactly one",
                       reselect_new_ends, stream, endpoint, stream));
    end

    // leave the IN stream
    send_transaction(NRDY, in_endpoint, 1, in_stream, 0, 0, 0, 0);
    deselected_stream[1] = in_stream;
    wait_sent();
  endtask

  // The sweep must have sent the old END in some round, within the bound, and held the packet
  // ahead past the bound in rounds without one
  task automatic end_withdraw_reach();
    $display("link%0d %0d rounds: the old END started in %0d, and was dropped in %0d with tx_ready low past the bound",
             LINK, withdraw_rounds, withdraw_sent, withdraw_dropped_held);
    if (withdraw_sent == 0 || withdraw_dropped_held == 0)
      fail($sformatf("%s did not reach its case: the END of the old selection started in %0d rounds and was dropped behind a packet held past the bound in %0d",
                     test_name, withdraw_sent, withdraw_dropped_held));
    if (reselect_rounds == 0) return;
    $display("link%0d %0d reselect rounds: the old END was dropped in %0d with the ERDY inside the bound and tx_ready low past it",
             LINK, reselect_rounds, reselect_dropped_inside);
    if (reselect_dropped_inside == 0)
      fail($sformatf("%s did not reach its case: no round dropped the old END behind a packet held past the bound with the reselecting ERDY taken inside it",
                     test_name));
  endtask

  // program interpreter
  task automatic run_program(input int unsigned thread);
    int unsigned pc, op, argument, waited;
    pc = program_words[2 + 2 * LINK + thread];
    forever begin
      op = program_words[pc][31:24];
      argument = program_words[pc][23:0];
      status[thread] = $sformatf("op %02h at word %0d", op, pc);
      case (op)
        OP_WAIT_PRIME: begin
          wait_prime(argument[15:8], argument[0], program_words[pc + 1]);
          pc += 2;
        end
        OP_OUT: begin
          run_out(argument, program_words[pc + 1][31:24], program_words[pc + 1][23:16], program_words[pc + 1][15:0],
                  program_words[pc + 2][31:16], program_words[pc + 2][15:0], program_words[pc + 3][15:0],
                  program_words[pc + 3][31:16], program_words[pc + 4], program_words[pc + 5],
                  program_words[pc + 6][31:16], program_words[pc + 6][15:0]);
          pc += 7;
        end
        OP_IN: begin
          run_in(argument, program_words[pc + 1][31:24], program_words[pc + 1][15:0],
                 program_words[pc + 2][31:16], program_words[pc + 2][15:0], program_words[pc + 3],
                 program_words[pc + 4], program_words[pc + 5][31:16], program_words[pc + 5][15:0]);
          pc += 6;
        end
        OP_DELAY: begin
          port_cycles(argument);
          pc += 1;
        end
        OP_AT: begin
          while (core_edges < argument) @(negedge clk_core);
          pc += 1;
        end
        OP_SIGNAL: begin
          flags_out[argument] = 1;
          pc += 1;
        end
        OP_WAIT: begin
          waited = 0;
          while (!flags_in[argument] && waited <= 4 * TIMEOUT) begin
            @(negedge clk_core);
            waited++;
          end
          if (!flags_in[argument]) fail($sformatf("timed out waiting for flag %0d", argument));
          pc += 1;
        end
        OP_WAIT_PORT_RESET: begin
          while (port_reset_pin) @(negedge clk_core);
          while (!port_reset_pin) @(negedge clk_core);
          drop_stale(0, program_words[pc + 1]);
          drop_stale(1, program_words[pc + 1]);
          pc += 2;
        end
        OP_TX_STALL: begin
          stall_percent = argument;
          pc += 1;
        end
        OP_QUIET: begin
          for (int i = 0; i < 2 * argument; i++) begin
            @(negedge clk_core);
            if (inbox_head[0] != inbox_tail[0] || inbox_head[1] != inbox_tail[1]) begin
              fail("packet from the engine where none was expected");
              inbox_head = inbox_tail;
            end
          end
          pc += 1;
        end
        OP_WAIT_CORE_RESET: begin
          while (core_reset_pin) @(negedge clk_core);
          while (!core_reset_pin) @(negedge clk_core);
          inbox_head = inbox_tail;
          pc += 1;
        end
        OP_RATE: begin
          report_rate();
          pc += 1;
        end
        OP_ERDY: begin
          $display("link%0d ERDY ep %0d dir %0d stream %0d seq_number %0d credit %0d", LINK,
                   program_words[pc + 1][31:24], argument[0], program_words[pc + 1][15:0],
                   program_words[pc + 2][7:0], program_words[pc + 2][15:8]);
          send_transaction(ERDY, program_words[pc + 1][31:24], argument[0], program_words[pc + 1][15:0],
                           program_words[pc + 2][7:0], program_words[pc + 2][15:8], 0, 0);
          pc += 3;
        end
        OP_RAW: begin
          send_raw(argument, program_words[pc + 1]);
          pc += 2;
        end
        OP_TRANSACTION: begin
          if (argument[0])
            $display("link%0d sends transaction packet %h %h with rx_error", LINK, program_words[pc + 1],
                     program_words[pc + 2]);
          else
            $display("link%0d sends transaction packet %h %h", LINK, program_words[pc + 1], program_words[pc + 2]);
          send_header(program_words[pc + 1], program_words[pc + 2], 0, argument[0]);
          if (program_words[pc + 1][31:28] == NRDY)
            deselected_stream[program_words[pc + 1][23]] = program_words[pc + 1][15:0];
          pc += 3;
        end
        OP_DESELECTED: begin
          deselected_stream[argument[0]] = program_words[pc + 1];
          $display("link%0d takes %s stream %0d as deselected", LINK, argument[0] ? "IN" : "OUT", program_words[pc + 1]);
          pc += 2;
        end
        OP_WAIT_HELD: begin
          wait_held({4'(argument), program_words[pc + 1][27:0]});
          pc += 2;
        end
        OP_TAKE_FIRST: begin
          take_first({4'(argument), program_words[pc + 1][27:0]});
          pc += 2;
        end
        OP_RACE: begin
          race_end = argument;
          race_early = 0;
          pc += 1;
        end
        OP_UNLESS_EARLY: begin
          pc += race_early ? 1 : 1 + argument;
        end
        OP_ACK_PROMPT: begin
          ack_prompt(program_words[pc + 1][15:0], argument[23:16], argument[15:0]);
          pc += 2;
        end
        OP_END_WITHDRAW: begin
          end_withdraw(argument[15:0], program_words[pc + 1][31:24], program_words[pc + 1][23:16],
                       program_words[pc + 1][15:0], argument[20], argument[19:16], program_words[pc + 2][31:16],
                       program_words[pc + 2][15:0], program_words[pc + 3][31:24], program_words[pc + 3][23:16],
                       program_words[pc + 3][15:0], program_words[pc + 4][15:0], program_words[pc + 4][31:24],
                       program_words[pc + 4][23:16]);
          pc += 5;
        end
        OP_END_RESELECT: begin
          end_withdraw(argument[15:0], program_words[pc + 1][31:24], program_words[pc + 1][23:16],
                       program_words[pc + 1][15:0], 0, argument[19:16], program_words[pc + 2][31:16],
                       program_words[pc + 2][15:0], program_words[pc + 3][31:24], program_words[pc + 3][23:16],
                       program_words[pc + 3][15:0], 0, 0, 0, 1, program_words[pc + 4][23:16],
                       program_words[pc + 4][31:24], {program_words[pc + 5][15:0], program_words[pc + 6]},
                       program_words[pc + 5][31:16]);
          pc += 7;
        end
        OP_END_WITHDRAW_REACH: begin
          end_withdraw_reach();
          pc += 1;
        end
        OP_CREDIT_SHRINK: begin
          run_out_shrink(argument, program_words[pc + 1][31:24], program_words[pc + 1][15:0], program_words[pc + 2],
                         program_words[pc + 3]);
          pc += 4;
        end
        OP_END: begin
          status[thread] = "done";
          break;
        end
        default: begin
          fail($sformatf("bad program word %h at %0d", program_words[pc], pc));
          break;
        end
      endcase
    end
  endtask

  logic       seeded = 0;
  logic [1:0] thread_done = 2'b00;

  initial begin
    status = '{"not started", "not started"};
    waiting = '{"", ""};
    random_state = 32'h9E3779B9 ^ (LINK * 32'h01000193);
    wait (start);
    random_state = random_state ^ seed;
    if (random_state == 0) random_state = 1;
    seeded = 1;
    run_program(0);
    thread_done[0] = 1;
  end

  // second program thread; Verilator mis-compiles fork and join here when it splits functions
  initial begin
    wait (seeded);
    run_program(1);
    thread_done[1] = 1;
  end

  initial begin
    wait (thread_done == 2'b11);
    done = 1;
  end

endmodule
