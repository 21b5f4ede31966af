// AXI4 memory model for the stream engine bench

`timescale 1ns / 1ps

module axi_memory_model #(
  parameter logic [47:0] WINDOW = 48'h8A53_0010_0000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_reset,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output logic         event_valid,
  output logic [47:0]  event_address,
  output logic [127:0] event_data,
  output int unsigned  errors,
  output int unsigned  stall_cycles,
  output int unsigned  error_responses
);

  localparam int WORDS = 65536;
  localparam int SLOTS = 64;

  // storage and per-byte count of writes whose B response is still owed
  logic [127:0] memory [0:WORDS-1];
  logic [127:0] expected [0:WORDS-1];
  byte unsigned owed [0:16*WORDS-1];

  // knobs
  int unsigned read_latency [0:15];
  int unsigned write_latency [0:15];
  int unsigned stall_aw;
  int unsigned stall_w;
  int unsigned stall_ar;
  logic        reorder;
  logic        interleave;
  int unsigned error_low;
  int unsigned error_high;
  int unsigned random_state;
  logic        trace;

  // AR watch for the host program
  logic        watch_armed;
  logic [3:0]  watch_id;
  int unsigned watch_index;
  logic        watch_hit;

  // A watched read that the host program holds back, then gives the core edge of its R beat. Its
  // data is taken at AR, as for every read.
  logic        watch_hold;
  int          held_slot;
  longint unsigned held_ar_now;
  logic        held_released;

  // reads in flight
  logic         read_used [0:SLOTS-1];
  logic [3:0]   read_id [0:SLOTS-1];
  int unsigned  read_length [0:SLOTS-1];
  int unsigned  read_beat [0:SLOTS-1];
  longint unsigned read_time [0:SLOTS-1];
  longint unsigned read_order [0:SLOTS-1];
  logic [1:0]   read_resp [0:SLOTS-1];
  logic [127:0] read_data [0:SLOTS-1][0:15];
  int           read_current;

  // writes in flight
  logic         write_used [0:SLOTS-1];
  logic [3:0]   write_id [0:SLOTS-1];
  int unsigned  write_index [0:SLOTS-1];
  int unsigned  write_length [0:SLOTS-1];
  int unsigned  write_beats [0:SLOTS-1];
  logic [15:0]  write_strobes [0:SLOTS-1][0:15];
  longint unsigned write_time [0:SLOTS-1];
  longint unsigned write_order [0:SLOTS-1];
  logic [1:0]   write_resp [0:SLOTS-1];
  int           write_queue [$];
  int           read_order_queue [0:15][$];
  int           write_order_queue [0:15][$];
  int unsigned  reads_open;
  int unsigned  writes_open;
  logic [144:0] beat_queue [$];
  int           b_current;

  longint unsigned now;
  int unsigned  released;
  longint unsigned order_count;
  logic         in_write_burst;

  // held-channel checks
  logic         aw_held;
  logic [66:0]  aw_seen;
  logic         ar_held;
  logic [66:0]  ar_seen;
  logic         w_held;
  logic [144:0] w_seen;

  // next outputs, applied on the falling edge
  logic         next_rvalid;
  logic [3:0]   next_rid;
  logic [127:0] next_rdata;
  logic [1:0]   next_rresp;
  logic         next_rlast;
  logic         next_bvalid;
  logic [3:0]   next_bid;
  logic [1:0]   next_bresp;
  logic [175:0] event_queue [$];

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR fabric at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic in_window(input logic [47:0] address);
    return address[47:20] == WINDOW[47:20];
  endfunction

  // knobs and backdoor access for the host program
  task automatic set_knob(input int unsigned knob, input int unsigned value);
    if (knob < 16) read_latency[knob] = value;
    else if (knob < 32) write_latency[knob - 16] = value;
    else case (knob)
      32: stall_aw = value;
      33: stall_w = value;
      34: stall_ar = value;
      35: reorder = value[0];
      36: interleave = value[0];
      37: error_low = value;
      38: error_high = value;
      39: random_state = (value == 0) ? 1 : value;
      default: fail($sformatf("unknown knob %0d", knob));
    endcase
  endtask

  task automatic write_word(input int unsigned index, input logic [127:0] data);
    memory[index % WORDS] = data;
  endtask

  function automatic logic [127:0] read_word(input int unsigned index);
    return memory[index % WORDS];
  endfunction

  function automatic logic [127:0] expected_word(input int unsigned index);
    return expected[index % WORDS];
  endfunction

  function automatic int unsigned owed_bytes(input logic [47:0] first, input int unsigned count);
    int unsigned total;
    total = 0;
    for (int unsigned i = 0; i < count; i++)
      if (in_window(first + i)) total += owed[(first[19:0] + i) % (16 * WORDS)];
    return total;
  endfunction

  task automatic arm_watch(input int unsigned id, input int unsigned index);
    watch_armed = 1;
    watch_id = id;
    watch_index = index;
    watch_hit = 0;
    watch_hold = 0;
  endtask

  task automatic arm_held_watch(input int unsigned id, input int unsigned index);
    arm_watch(id, index);
    watch_hold = 1;
  endtask

  // let the held read's R beat come on the edge where now reaches beat
  task automatic release_held(input longint unsigned beat);
    if (held_slot < 0) begin
      fail("release of a held read while none is held");
      return;
    end
    read_time[held_slot] = beat - 1;
    held_released = 1;
  endtask

  // load the case
  initial begin
    string test_name;
    errors = 0;
    stall_cycles = 0;
    error_responses = 0;
    for (int i = 0; i < 16; i++) begin
      read_latency[i] = 20;
      write_latency[i] = 20;
    end
    stall_aw = 0;
    stall_w = 0;
    stall_ar = 0;
    reorder = 0;
    interleave = 0;
    error_low = 1;
    error_high = 0;
    random_state = 32'h2545F491;
    watch_armed = 0;
    watch_hit = 0;
    watch_hold = 0;
    held_slot = -1;
    held_released = 0;
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      expected[i] = '0;
    end
    for (int i = 0; i < 16 * WORDS; i++) owed[i] = 0;
    for (int i = 0; i < SLOTS; i++) begin
      read_used[i] = 0;
      write_used[i] = 0;
    end
    now = 0;
    // start the event output low, since a netlist run may begin from random values
    event_valid = 0;
    order_count = 0;
    released = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace_fabric");
    $readmemh({"tests/cases/", test_name, ".mem"}, memory);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
    clear_state();
  end

  task automatic clear_state();
    for (int i = 0; i < SLOTS; i++) begin
      if (write_used[i] === 1'b1)
        for (int unsigned b = 0; b < write_beats[i]; b++)
          for (int k = 0; k < 16; k++)
            if (write_strobes[i][b][k]) owed[(16 * (write_index[i] + b) + k) % (16 * WORDS)]--;
      read_used[i] = 0;
      write_used[i] = 0;
    end
    for (int id = 0; id < 16; id++) begin
      read_order_queue[id].delete();
      write_order_queue[id].delete();
    end
    reads_open = 0;
    writes_open = 0;
    write_queue.delete();
    beat_queue.delete();
    read_current = -1;
    held_slot = -1;
    held_released = 0;
    b_current = -1;
    in_write_burst = 0;
    aw_held = 0;
    ar_held = 0;
    w_held = 0;
    next_rvalid = 0;
    next_bvalid = 0;
    event_queue.delete();
    next_rid = 0;
    next_rdata = 0;
    next_rresp = 0;
    next_rlast = 0;
    next_bid = 0;
    next_bresp = 0;
  endtask

  // address checks common to AR and AW
  task automatic check_request(input string channel, input logic [3:0] id, input logic [47:0] address,
                               input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst,
                               input logic [3:0] cache, input logic [2:0] prot);
    if (burst != 1) fail($sformatf("%s burst type %0d", channel, burst));
    if (size != 4) fail($sformatf("%s size %0d", channel, size));
    if (length > 15) fail($sformatf("%s length %0d beats", channel, length + 1));
    if (address[3:0] != 0) fail($sformatf("%s address %h not 16-byte aligned", channel, address));
    if ((address[11:0] + 16 * (length + 1)) > 4096) fail($sformatf("%s at %h of %0d beats crosses 4 KB", channel, address, length + 1));
    if (cache != 4'b0011 || prot != 0) fail($sformatf("%s cache %b prot %b", channel, cache, prot));
    if (id > 5) fail($sformatf("%s ID %0d", channel, id));
    if (!in_window(address)) fail($sformatf("%s address %h outside memory", channel, address));
  endtask

  function automatic logic touches_error(input int unsigned index, input int unsigned beats);
    return index + beats > error_low && index <= error_high;
  endfunction

  // oldest unfinished read or write of an ID
  function automatic int oldest_read(input logic [3:0] id);
    return read_order_queue[id].size() > 0 ? read_order_queue[id][0] : -1;
  endfunction

  function automatic int oldest_write(input logic [3:0] id);
    return write_order_queue[id].size() > 0 ? write_order_queue[id][0] : -1;
  endfunction

  // pick the next read beat
  function automatic int choose_read();
    int candidates [$];
    int head, best;
    // give a released held read its edge, between the beats of another ID's burst if need be
    if (held_released && read_time[held_slot] <= now) return held_slot;
    if (read_current >= 0 && !interleave) return read_current;
    if (reads_open == 0) return -1;
    for (int id = 0; id < 6; id++) begin
      head = oldest_read(4'(id));
      if (head >= 0 && read_time[head] <= now) candidates.push_back(head);
    end
    if (candidates.size() == 0) return -1;
    if (reorder || interleave) return candidates[next_random() % candidates.size()];
    best = candidates[0];
    foreach (candidates[i]) if (read_order[candidates[i]] < read_order[best]) best = candidates[i];
    return best;
  endfunction

  function automatic int choose_write();
    int candidates [$];
    int head, best;
    if (writes_open == 0) return -1;
    for (int id = 0; id < 6; id++) begin
      head = oldest_write(4'(id));
      if (head >= 0 && write_beats[head] == write_length[head] && write_time[head] <= now) candidates.push_back(head);
    end
    if (candidates.size() == 0) return -1;
    if (reorder) return candidates[next_random() % candidates.size()];
    best = candidates[0];
    foreach (candidates[i]) if (write_time[candidates[i]] < write_time[best]) best = candidates[i];
    return best;
  endfunction

  // an event overtaking its data is an error: every byte it reports must have had its B response
  task automatic check_event(input logic [47:0] address, input logic [127:0] data);
    logic [47:0] pointer, buffer;
    logic [127:0] descriptor;
    int unsigned length, residual, transferred, pending;
    pointer = data[47:0];
    residual = data[87:64];
    if (pointer == 0 || !in_window(pointer)) return;
    descriptor = memory[pointer[19:4]];
    if (descriptor[111:106] != 1) return;
    buffer = descriptor[47:0];
    length = (descriptor[80:64] == 0) ? 65536 : descriptor[80:64];
    if (residual > length) return;
    transferred = length - residual;
    pending = owed_bytes(buffer, transferred);
    if (pending != 0)
      fail($sformatf("event for TRB %h written while %0d of its %0d data bytes wait for their B response",
                     pointer, pending, transferred));
  endtask

  // store the W beats of the oldest write that still needs them
  task automatic apply_beats();
    while (beat_queue.size() > 0 && write_queue.size() > 0) begin
      int slot, index;
      logic [144:0] beat;
      slot = write_queue[0];
      beat = beat_queue.pop_front();
      index = write_index[slot] + write_beats[slot];
      if (beat[144] != (write_beats[slot] == write_length[slot] - 1))
        fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", beat[144], write_beats[slot], write_length[slot]));
      write_strobes[slot][write_beats[slot]] = beat[143:128];
      for (int k = 0; k < 16; k++)
        if (beat[128 + k]) begin
          memory[index % WORDS][8 * k +: 8] = beat[8 * k +: 8];
          owed[(16 * index + k) % (16 * WORDS)]++;
        end
      if (write_id[slot] == 4) begin
        if (beat[143:128] != 16'hFFFF) fail("event write with partial strobes");
        check_event(WINDOW + 16 * index, beat[127:0]);
        event_queue.push_back({WINDOW + 48'(16 * index), beat[127:0]});
      end
      write_beats[slot]++;
      if (write_beats[slot] == write_length[slot]) begin
        void'(write_queue.pop_front());
        write_time[slot] = now + write_latency[write_id[slot]] + (reorder ? next_random() % 32 : 0);
      end
    end
  endtask

  always @(posedge clk) begin
    now++;
    released = rst_n ? released + 1 : 0;
    if (!rst_n) begin
      clear_state();
      if (check_reset && (awvalid || wvalid || arvalid || rready || bready))
        fail("fabric valid or ready output high during reset");
    end else begin
      // handshake rules
      if (aw_held && (!awvalid || aw_seen != {awid, awaddr, awlen, awsize, awburst}))
        fail("AW withdrawn or changed before awready");
      if (ar_held && (!arvalid || ar_seen != {arid, araddr, arlen, arsize, arburst}))
        fail("AR withdrawn or changed before arready");
      if (w_held && (!wvalid || w_seen != {wlast, wstrb, wdata}))
        fail("W beat withdrawn or changed before wready");
      aw_held = awvalid && !awready;
      aw_seen = {awid, awaddr, awlen, awsize, awburst};
      ar_held = arvalid && !arready;
      ar_seen = {arid, araddr, arlen, arsize, arburst};
      w_held = wvalid && !wready;
      w_seen = {wlast, wstrb, wdata};
      if (rvalid && !rready) begin
        stall_cycles++;
        fail("rready low with rvalid high");
      end
      if (in_write_burst && !wvalid) begin
        stall_cycles++;
        if (wready) fail("wvalid dropped inside a write burst while wready is high");
      end
      if (bvalid && !bready) fail("bready low with bvalid high");
      if (released > 200 && (!rready || !bready)) fail($sformatf("rready %b, bready %b outside reset", rready, bready));

      // AR
      if (arvalid && arready) begin
        int slot;
        check_request("AR", arid, araddr, arlen, arsize, arburst, arcache, arprot);
        if (trace) $display("fabric %0.3f ns AR ID %0d %h beats %0d data %h", $realtime, arid, araddr, arlen + 1,
                            memory[araddr[19:4]]);
        slot = -1;
        for (int i = 0; i < SLOTS; i++) if (!read_used[i]) begin
          slot = i;
          break;
        end
        if (slot < 0) fail("more than 64 reads outstanding");
        else begin
          read_used[slot] = 1;
          read_order_queue[arid].push_back(slot);
          reads_open++;
          read_id[slot] = arid;
          read_length[slot] = arlen + 1;
          read_beat[slot] = 0;
          read_order[slot] = order_count++;
          read_time[slot] = now + read_latency[arid] + (reorder ? next_random() % 32 : 0);
          read_resp[slot] = touches_error(araddr[19:4], arlen + 1) ? 2'b10 : 2'b00;
          if (read_resp[slot] != 0) error_responses++;
          for (int b = 0; b <= arlen; b++) read_data[slot][b] = memory[(araddr[19:4] + b) % WORDS];
        end
        if (watch_armed && arid == watch_id && in_window(araddr) && watch_index[15:0] >= araddr[19:4]
            && watch_index[15:0] <= araddr[19:4] + arlen) begin
          watch_hit = 1;
          watch_armed = 0;
          // hold the watched read until the host program releases it
          if (watch_hold && slot >= 0) begin
            watch_hold = 0;
            held_slot = slot;
            held_ar_now = now;
            read_time[slot] = '1;
          end
        end
      end

      // R
      if (rvalid && rready) begin
        int slot;
        slot = read_current;
        read_beat[slot]++;
        if (read_beat[slot] == read_length[slot]) begin
          if (slot == held_slot) begin
            held_slot = -1;
            held_released = 0;
          end
          read_used[slot] = 0;
          void'(read_order_queue[read_id[slot]].pop_front());
          reads_open--;
          read_current = -1;
        end
      end

      // AW
      if (awvalid && awready) begin
        int slot;
        check_request("AW", awid, awaddr, awlen, awsize, awburst, awcache, awprot);
        if (trace) $display("fabric %0.3f ns AW ID %0d %h beats %0d", $realtime, awid, awaddr, awlen + 1);
        slot = -1;
        for (int i = 0; i < SLOTS; i++) if (!write_used[i]) begin
          slot = i;
          break;
        end
        if (slot < 0) fail("more than 64 writes outstanding");
        else begin
          write_used[slot] = 1;
          write_order_queue[awid].push_back(slot);
          writes_open++;
          write_id[slot] = awid;
          write_index[slot] = awaddr[19:4];
          write_length[slot] = awlen + 1;
          write_beats[slot] = 0;
          write_order[slot] = order_count++;
          write_time[slot] = '1;
          write_resp[slot] = touches_error(awaddr[19:4], awlen + 1) ? 2'b10 : 2'b00;
          if (write_resp[slot] != 0) error_responses++;
          write_queue.push_back(slot);
        end
      end

      // W
      if (wvalid && wready) begin
        beat_queue.push_back({wlast, wstrb, wdata});
        in_write_burst = !wlast;
      end
      apply_beats();

      // B
      if (bvalid && bready) begin
        int slot;
        slot = b_current;
        for (int unsigned b = 0; b < write_length[slot]; b++)
          for (int k = 0; k < 16; k++)
            if (write_strobes[slot][b][k]) owed[(16 * (write_index[slot] + b) + k) % (16 * WORDS)]--;
        write_used[slot] = 0;
        void'(write_order_queue[write_id[slot]].pop_front());
        writes_open--;
        b_current = -1;
      end

      // next R beat
      if (!rvalid || rready) begin
        int slot;
        slot = choose_read();
        if (slot >= 0) begin
          read_current = slot;
          next_rvalid = 1;
          next_rid = read_id[slot];
          next_rdata = read_data[slot][read_beat[slot]];
          next_rresp = read_resp[slot];
          next_rlast = read_beat[slot] == read_length[slot] - 1;
        end else begin
          next_rvalid = 0;
        end
      end

      // next B
      if (!bvalid || bready) begin
        int slot;
        slot = choose_write();
        if (slot >= 0) begin
          b_current = slot;
          write_time[slot] = '1;
          next_bvalid = 1;
          next_bid = write_id[slot];
          next_bresp = write_resp[slot];
        end else begin
          next_bvalid = 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    rvalid <= rst_n && next_rvalid;
    rid <= next_rid;
    rdata <= next_rdata;
    rresp <= next_rresp;
    rlast <= next_rlast;
    bvalid <= rst_n && next_bvalid;
    bid <= next_bid;
    bresp <= next_bresp;
    awready <= rst_n && (stall_aw == 0 || next_random() % 100 >= stall_aw);
    wready <= rst_n && (stall_w == 0 || next_random() % 100 >= stall_w);
    arready <= rst_n && (stall_ar == 0 || next_random() % 100 >= stall_ar);
    if (event_queue.size() > 0) begin
      event_valid <= 1;
      {event_address, event_data} <= event_queue.pop_front();
    end else begin
      event_valid <= 0;
    end
  end

endmodule
