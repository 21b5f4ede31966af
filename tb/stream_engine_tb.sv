// Stream engine testbench

`timescale 1ns / 1ps

module stream_engine_tb
`ifdef BENCH_DEPTH_SWEEP
  #(parameter int STAGING_DEPTH = 4)
`endif
  ;

  localparam logic [47:0] WINDOW = 48'h8A53_0010_0000;

  // host program opcodes
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ = 'h02;
  localparam int OP_READ_ERROR = 'h03;
  localparam int OP_WRITE_ERROR = 'h04;
  localparam int OP_DOORBELL = 'h05;
  localparam int OP_WAIT_EVENTS = 'h06;
  localparam int OP_DELAY = 'h07;
  localparam int OP_MEMORY = 'h08;
  localparam int OP_KNOB = 'h09;
  localparam int OP_ARM_AR = 'h0A;
  localparam int OP_WAIT_AR = 'h0B;
  localparam int OP_SIGNAL = 'h0C;
  localparam int OP_WAIT = 'h0D;
  localparam int OP_CHECK_MEMORY = 'h0F;
  localparam int OP_EVENT_RING = 'h10;
  localparam int OP_CHECK_EVENTS = 'h11;
  localparam int OP_NAME = 'h12;
  localparam int OP_WAIT_IRQ = 'h13;
  localparam int OP_REG_RESET = 'h16;
  localparam int OP_CORE_RESET = 'h17;
  localparam int OP_PORT_RESET = 'h18;
  localparam int OP_WAIT_LINKS = 'h1B;
  localparam int OP_AW_ORDER = 'h1C;
  localparam int OP_TEST_MODE = 'h1D;
  localparam int OP_DIVIDER_LOAD = 'h1E;
  localparam int OP_END = 'hFF;

  localparam int TIMEOUT = 60000;

  // ERDY to first AR on a context hit with the TRB prefetched, in core cycles
  localparam int ERDY_LIMIT = 13;

  // clocks and resets
  logic clk_core;
  logic rst_core_n;
  logic rst_port_n;
  logic rst_reg_n;
  logic divider_sync;
  logic clk_port_phase;
  logic clk_reg_phase;
  logic test_mode = 1'b0;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // fabric
  logic         m_axi_awvalid, m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid, m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid, m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid, m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid, m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // links
  logic        tx_valid [0:3];
  logic        tx_ready [0:3];
  logic [31:0] tx_data [0:3];
  logic        tx_sop [0:3];
  logic        tx_eop [0:3];
  logic [1:0]  tx_empty [0:3];
  logic        rx_valid [0:3];
  logic        rx_ready [0:3];
  logic [31:0] rx_data [0:3];
  logic        rx_sop [0:3];
  logic        rx_eop [0:3];
  logic [1:0]  rx_empty [0:3];
  logic        rx_error [0:3];

  // registers
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_irq;

  // bench state
  string       test_name;
  int unsigned seed;
  real         period_ns;
  logic [31:0] program_words [0:65535];
  int unsigned errors;
  int unsigned core_edges;
  logic        synced;
  int unsigned since_sync;
  int unsigned phase_from;
  logic        port_edge;
  logic        reg_edge;
  logic        divided_port_edge;
  logic        divided_reg_edge;
  logic        test_mode_request;
  logic        check_core;
  logic        check_port;
  logic        check_reg;
  int unsigned port_low_edges;
  int unsigned reg_low_edges;
  int unsigned core_port_low_edges;
  int unsigned core_reg_low_edges;
  int unsigned core_release_edge;
  int unsigned slow_cycles;
  logic [63:0] host_flags;
  logic [63:0] link_flags [0:3];
  logic [63:0] all_flags;
  logic        start;
  logic        link_done [0:3];
  int unsigned link_errors [0:3];
  int unsigned link_packet_cycles [0:3];
  int unsigned link_erdy_cycles [0:3];
  int unsigned link_erdy_count [0:3];
  logic [15:0] link_erdy_phases [0:3];
  int unsigned memory_errors;
  int unsigned register_errors;
  int unsigned stall_cycles;
  int unsigned error_responses;

  // expected IDs of the next AW handshakes
  int unsigned  aw_order_left;
  int unsigned  aw_order_seen;
  logic [31:0]  aw_order_ids;

  // event scoreboard
  logic         event_valid;
  logic [47:0]  event_address;
  logic [127:0] event_data;
  logic [47:0]  ring_base;
  int unsigned  ring_size;
  int unsigned  ring_start;
  int unsigned  ring_index;
  logic         ring_cycle;
  int unsigned  events_seen;
  int unsigned  events_released;
  int unsigned  stopped_events;
  logic         event_used [0:4095];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR bench at %0.3f ns: %s", $realtime, message);
  endtask

  // design
  stream_engine
`ifdef BENCH_DEPTH_SWEEP
    #(.STAGING_DEPTH(STAGING_DEPTH))
`endif
    dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .rst_reg_n(rst_reg_n),
    .divider_sync(divider_sync),
    .clk_port_phase(clk_port_phase),
    .clk_reg_phase(clk_reg_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_ready(tx_ready[0]),
    .link0_tx_data(tx_data[0]),
    .link0_tx_sop(tx_sop[0]),
    .link0_tx_eop(tx_eop[0]),
    .link0_tx_empty(tx_empty[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_ready(rx_ready[0]),
    .link0_rx_data(rx_data[0]),
    .link0_rx_sop(rx_sop[0]),
    .link0_rx_eop(rx_eop[0]),
    .link0_rx_empty(rx_empty[0]),
    .link0_rx_error(rx_error[0]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_ready(tx_ready[1]),
    .link1_tx_data(tx_data[1]),
    .link1_tx_sop(tx_sop[1]),
    .link1_tx_eop(tx_eop[1]),
    .link1_tx_empty(tx_empty[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_ready(rx_ready[1]),
    .link1_rx_data(rx_data[1]),
    .link1_rx_sop(rx_sop[1]),
    .link1_rx_eop(rx_eop[1]),
    .link1_rx_empty(rx_empty[1]),
    .link1_rx_error(rx_error[1]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_ready(tx_ready[2]),
    .link2_tx_data(tx_data[2]),
    .link2_tx_sop(tx_sop[2]),
    .link2_tx_eop(tx_eop[2]),
    .link2_tx_empty(tx_empty[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_ready(rx_ready[2]),
    .link2_rx_data(rx_data[2]),
    .link2_rx_sop(rx_sop[2]),
    .link2_rx_eop(rx_eop[2]),
    .link2_rx_empty(rx_empty[2]),
    .link2_rx_error(rx_error[2]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_ready(tx_ready[3]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_sop(tx_sop[3]),
    .link3_tx_eop(tx_eop[3]),
    .link3_tx_empty(tx_empty[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_ready(rx_ready[3]),
    .link3_rx_data(rx_data[3]),
    .link3_rx_sop(rx_sop[3]),
    .link3_rx_eop(rx_eop[3]),
    .link3_rx_empty(rx_empty[3]),
    .link3_rx_error(rx_error[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .reg_irq(reg_irq)
  );

  // fabric subordinate, reset by the core reset pin
  axi_memory_model #(.WINDOW(WINDOW)) memory (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .check_reset(check_core),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awcache(m_axi_awcache),
    .awprot(m_axi_awprot),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .event_valid(event_valid),
    .event_address(event_address),
    .event_data(event_data),
    .errors(memory_errors),
    .stall_cycles(stall_cycles),
    .error_responses(error_responses)
  );

  // link-layer devices
  for (genvar n = 0; n < 4; n++) begin : link
    link_device #(.LINK(n)) device (
      .clk_core(clk_core),
      .port_edge(port_edge),
      .port_reset_pin(rst_port_n && rst_core_n),
      .check_reset(check_port),
      .core_reset_pin(rst_core_n),
      .test_clocks(test_mode),
      .tx_valid(tx_valid[n]),
      .tx_ready(tx_ready[n]),
      .tx_data(tx_data[n]),
      .tx_sop(tx_sop[n]),
      .tx_eop(tx_eop[n]),
      .tx_empty(tx_empty[n]),
      .rx_valid(rx_valid[n]),
      .rx_ready(rx_ready[n]),
      .rx_data(rx_data[n]),
      .rx_sop(rx_sop[n]),
      .rx_eop(rx_eop[n]),
      .rx_empty(rx_empty[n]),
      .rx_error(rx_error[n]),
      .ar_valid(m_axi_arvalid),
      .ar_ready(m_axi_arready),
      .ar_id(m_axi_arid),
      .ar_addr(m_axi_araddr),
      .r_valid(m_axi_rvalid),
      .r_ready(m_axi_rready),
      .r_id(m_axi_rid),
      .r_last(m_axi_rlast),
      .flags_in(all_flags),
      .flags_out(link_flags[n]),
      .stopped_events(stopped_events),
      .seed(seed),
      .start(start),
      .done(link_done[n]),
      .errors(link_errors[n]),
      .max_packet_cycles(link_packet_cycles[n]),
      .max_erdy_cycles(link_erdy_cycles[n]),
      .erdy_count(link_erdy_count[n]),
      .erdy_phases(link_erdy_phases[n])
    );
  end

  assign all_flags = host_flags | link_flags[0] | link_flags[1] | link_flags[2] | link_flags[3];

  // register port
  register_driver registers (
    .clk_core(clk_core),
    .reg_edge(reg_edge),
    .reset_pin(rst_reg_n && rst_core_n),
    .check_reset(check_reg),
    .slow_cycles(slow_cycles),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .errors(register_errors)
  );

  // core clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // own dividers, loaded by the divider_sync pulse
  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (divider_sync) begin
      synced <= 1;
      since_sync <= 0;
    end else begin
      since_sync <= since_sync + 1;
    end
    if (synced && since_sync >= phase_from) begin
      if (clk_port_phase !== divided_port_edge)
        fail($sformatf("clk_port_phase %b, bench divider %b", clk_port_phase, divided_port_edge));
      if (clk_reg_phase !== divided_reg_edge)
        fail($sformatf("clk_reg_phase %b, bench divider %b", clk_reg_phase, divided_reg_edge));
    end
  end

  // mark the coming edge as a clk_port or clk_reg edge
  // In test mode every tree runs from clk_core, so every edge is one. test_mode changes only
  // while clk_core is low, and falls only in a core cycle that ends with a rising edge of both
  // divided clocks, when both are low, so the test muxes never make an extra edge.
  always @(negedge clk_core) begin
    logic next_test_mode;
    next_test_mode = test_mode;
    if (test_mode_request && !test_mode) next_test_mode = 1;
    if (!test_mode_request && test_mode && clk_port_phase && clk_reg_phase) next_test_mode = 0;
    test_mode <= next_test_mode;
    divided_port_edge <= synced && (since_sync % 2 == 0);
    divided_reg_edge <= synced && (since_sync % 4 == 2);
    port_edge <= next_test_mode || (synced && (since_sync % 2 == 0));
    reg_edge <= next_test_mode || (synced && (since_sync % 4 == 2));
  end

  // Count the edges of each domain's clock while a pin is low
  // The count reaches N at edge N, so a window that opens at edge N holds from the output value
  // after that edge on. The fabric window opens as the pin falls.
  localparam int PORT_PIN_EDGE = 2;
  localparam int CORE_PORT_EDGE = 3;
  localparam int REG_PIN_EDGE = 2;
  localparam int CORE_REG_EDGE = 2;

  always @(posedge clk_core) begin
    if (port_edge) begin
      port_low_edges <= rst_port_n ? 0 : port_low_edges + 1;
      core_port_low_edges <= rst_core_n ? 0 : core_port_low_edges + 1;
    end
    if (reg_edge) begin
      reg_low_edges <= rst_reg_n ? 0 : reg_low_edges + 1;
      core_reg_low_edges <= rst_core_n ? 0 : core_reg_low_edges + 1;
    end
  end
  assign check_core = !rst_core_n;
  assign check_port = (!rst_port_n && port_low_edges >= PORT_PIN_EDGE)
                      || (!rst_core_n && core_port_low_edges >= CORE_PORT_EDGE);
  assign check_reg = (!rst_reg_n && reg_low_edges >= REG_PIN_EDGE)
                     || (!rst_core_n && core_reg_low_edges >= CORE_REG_EDGE);
  assign slow_cycles = (core_edges - core_release_edge < 200) ? 48 : 0;

  // AW order check
  always @(posedge clk_core) begin
    if (aw_order_left != 0 && m_axi_awvalid && m_axi_awready) begin
      if (m_axi_awid != aw_order_ids[4 * aw_order_seen +: 4])
        fail($sformatf("AW %0d of the order check has ID %0d, expected %0d", aw_order_seen, m_axi_awid,
                       aw_order_ids[4 * aw_order_seen +: 4]));
      aw_order_seen <= aw_order_seen + 1;
      aw_order_left <= aw_order_left - 1;
    end
  end

  // Order runs
  // A run named order_* watches the pins to see which of two requests that meet on one resource
  // is served first. The endpoints and doorbells come from the register writes, and the checks
  // that need the whole run give their verdict when the host program raises flag 63.
  localparam int ORDER_FLAG = 63;
  localparam int ORDER_NONE = -1;

  // bounds of the runs that expect requests to take turns, in core cycles
  localparam int ORDER_PRIME_WAIT = 400;
  localparam int ORDER_FETCH_WAIT = 1500;

  logic        order_run = 0;
  logic        order_judged = 0;
  logic        order_request_seen = 0;

  // endpoints and doorbells as written, and the PRIMEs
  logic        order_enabled [0:31];
  logic        order_in [0:31];
  logic [1:0]  order_link [0:31];
  logic [3:0]  order_device [0:31];
  logic [47:4] order_array [0:31];
  int unsigned order_doorbells;
  logic [4:0]  order_doorbell_endpoint [0:15];
  logic [15:0] order_doorbell_stream [0:15];
  int unsigned order_doorbell_edge [0:15];
  int unsigned order_prime_edge [0:15];
  int unsigned order_release_edge;
  logic        order_held_at_doorbell;

  // packets at the link pins: the first two words and the core edge of the first
  logic [31:0] order_rx_first [0:3];
  logic [31:0] order_rx_second [0:3];
  int unsigned order_rx_words [0:3];
  logic [31:0] order_tx_first [0:3];
  int unsigned order_tx_edge [0:3];
  int unsigned order_tx_words [0:3];

  // per link: first ERDY and ACK taken, last payload B, DPs sent
  int unsigned order_erdy_edge [0:3];
  int unsigned order_first_ack [0:3];
  int unsigned order_last_b [0:3];
  int unsigned order_dps [0:3];

  // fabric
  int unsigned order_reads_open [0:15];
  logic        order_writeback_open;
  logic [47:0] order_writeback_address;
  int unsigned order_writebacks;
  int unsigned order_overlaps;
  logic [47:0] order_written_address;
  int unsigned order_written_edge;
  int unsigned order_refetches;
  int unsigned order_fill_edge [0:1];
  logic [47:0] order_trb_address;
  int unsigned order_repeated_reads;
  int unsigned order_ar_held;
  int unsigned order_ar_after;
  int          order_ar_place [0:5];

  // selections of OUT endpoints on link 0
  int          order_selected;
  int unsigned order_deselected_edge;
  int unsigned order_waiting_edge [0:31];
  int unsigned order_passed [0:31];
  int unsigned order_selections;
  int unsigned order_index_decisions;
  logic        order_beside;

  // events, and link 0's ACKs against link 3's
  int unsigned order_events_seen;
  int unsigned order_link0_events;
  int unsigned order_link0_acks;
  int unsigned order_ack_edge [0:63];
  int unsigned order_single_ready;
  logic        order_single_written;
  int unsigned order_single_passed;
  int unsigned order_passed_edge;

  // link 3's wait for its TRB read
  int unsigned order_eighth_dp_edge;
  int unsigned order_late_erdy_edge;
  int unsigned order_late_dp_edge;
  logic        order_reported;

  initial begin
    order_doorbells = 0;
    order_writeback_open = 0;
    order_writebacks = 0;
    order_overlaps = 0;
    order_selected = ORDER_NONE;
    order_deselected_edge = 0;
    order_selections = 0;
    order_index_decisions = 0;
    order_beside = 0;
    order_events_seen = 0;
    order_link0_events = 0;
    order_link0_acks = 0;
    order_single_ready = 0;
    order_single_written = 0;
    order_single_passed = 0;
    order_release_edge = 0;
    order_eighth_dp_edge = 0;
    order_late_erdy_edge = 0;
    order_late_dp_edge = 0;
    order_refetches = 0;
    order_written_edge = 0;
    order_repeated_reads = 0;
    order_trb_address = 0;
    order_ar_held = 0;
    order_ar_after = 0;
    order_fill_edge = '{0, 0};
    order_held_at_doorbell = 0;
    order_passed_edge = 0;
    order_reported = 0;
    for (int i = 0; i < 6; i++) order_ar_place[i] = ORDER_NONE;
    for (int i = 0; i < 32; i++) begin
      order_enabled[i] = 0;
      order_in[i] = 0;
      order_link[i] = 0;
      order_device[i] = 0;
      order_array[i] = 0;
      order_waiting_edge[i] = 0;
      order_passed[i] = 0;
    end
    for (int i = 0; i < 16; i++) order_reads_open[i] = 0;
    for (int n = 0; n < 4; n++) begin
      order_rx_words[n] = 0;
      order_tx_words[n] = 0;
      order_dps[n] = 0;
      order_first_ack[n] = 0;
      order_last_b[n] = 0;
      order_erdy_edge[n] = 0;
    end
    wait (start);
    order_run = (test_name.len() > 6 && test_name.substr(0, 5) == "order_");
    if (order_run) $display("order checks of %s on", test_name);
  end

  // the endpoint of a packet on a link, from its DEVICE_EP and direction
  function automatic int order_endpoint(input int link, input logic [31:0] header);
    for (int i = 0; i < 32; i++)
      if (order_enabled[i] && order_link[i] == 2'(link) && order_device[i] == header[27:24] && order_in[i] == header[23])
        return i;
    return ORDER_NONE;
  endfunction

  always @(posedge clk_core) begin
    if (order_run) begin
      // take a write when the engine first samples it, since its effect can come before the acknowledge
      if (reg_edge) begin
        if (reg_req && reg_write && !order_request_seen) order_register(reg_addr, reg_wdata);
        order_request_seen = reg_req && !reg_ack;
      end
      if (port_edge)
        for (int n = 0; n < 4; n++) begin
          if (rx_valid[n] && rx_ready[n]) order_rx_word(n);
          if (tx_valid[n] && tx_ready[n]) order_tx_word(n);
        end
      order_fabric();
      if (event_valid) order_event(event_data);
      order_waits();
      if (all_flags[ORDER_FLAG] && !order_judged) begin
        order_judged = 1;
        order_verdict();
      end
    end
  end

  // a run that ends before its verdict fails
  final begin
    if (order_run && !order_judged) begin
      $display("ERROR bench: %s ended before the host program asked for the order verdict", test_name);
      $display("BENCH FAIL");
    end
  end

  task automatic order_register(input logic [15:0] address, input logic [31:0] data);
    int unsigned index;
    index = address[8:4];
    if (address[15:9] == 7'b0001000 && address[3:0] == 4'h0) begin
      order_enabled[index] = data[0];
      order_in[index] = data[1];
      order_link[index] = data[5:4];
      order_device[index] = data[19:16];
    end
    if (address[15:9] == 7'b0001000 && address[3:0] == 4'h4) order_array[index][31:4] = data[31:4];
    if (address[15:9] == 7'b0001000 && address[3:0] == 4'h8) order_array[index][47:32] = data[15:0];
    if (address == 16'h0800 && order_doorbells < 16) begin
      order_doorbell_endpoint[order_doorbells] = data[4:0];
      order_doorbell_stream[order_doorbells] = data[31:16];
      order_doorbell_edge[order_doorbells] = core_edges;
      order_prime_edge[order_doorbells] = 0;
      if (test_name == "order_doorbell_end" && order_doorbells == 2) order_held_at_doorbell = tx_valid[0] && !tx_ready[0];
      order_doorbells++;
    end
  endtask

  // collect the header words of packets in both directions
  task automatic order_rx_word(input int link);
    if (rx_sop[link]) begin
      order_rx_first[link] = rx_data[link];
      order_rx_words[link] = 1;
    end else if (order_rx_words[link] == 1) begin
      order_rx_second[link] = rx_data[link];
      order_rx_words[link] = 2;
    end
    // a packet with rx_error is dropped by the engine
    if (rx_eop[link] && !rx_error[link] && order_rx_words[link] == 2)
      order_received(link, order_rx_first[link], order_rx_second[link]);
  endtask

  task automatic order_tx_word(input int link);
    if (link == 0 && order_doorbells != 0 && order_release_edge == 0) order_release_edge = core_edges;
    if (tx_sop[link]) begin
      order_tx_first[link] = tx_data[link];
      order_tx_edge[link] = core_edges;
      order_tx_words[link] = 1;
    end else if (order_tx_words[link] == 1) begin
      order_tx_words[link] = 2;
      order_sent(link, order_tx_first[link], order_tx_edge[link]);
    end
  endtask

  // a packet that the engine took from a link
  task automatic order_received(input int link, input logic [31:0] first, input logic [31:0] second);
    int endpoint;
    endpoint = order_endpoint(link, first);
    if (endpoint == ORDER_NONE) return;
    if (!first[23] && first[31:28] == 4'd2 && order_first_ack[link] == 0) order_first_ack[link] = core_edges;
    if (first[31:28] == 4'd4 && order_erdy_edge[link] == 0
        && (test_name != "order_cache" || first[15:0] == (link == 2 ? 16'd11 : 16'd7)))
      order_erdy_edge[link] = core_edges;
    if (link == 0 && !first[23]) begin
      if (first[31:28] == 4'd4 && order_waiting_edge[endpoint] == 0 && endpoint != order_selected)
        order_waiting_edge[endpoint] = core_edges;
      if (first[31:28] == 4'd3 && endpoint == order_selected) begin
        order_selected = ORDER_NONE;
        order_deselected_edge = core_edges;
      end
      if (first[31:28] == 4'd2 && order_link0_acks < 64) begin
        order_ack_edge[order_link0_acks] = core_edges;
        order_link0_acks++;
      end
    end
    if (link == 3 && !first[23]) begin
      if (first[31:28] == 4'd2 && order_single_ready == 0) order_single_ready = core_edges;
      if (first[31:28] == 4'd4 && order_late_erdy_edge == 0) order_late_erdy_edge = core_edges;
    end
  endtask

  // a packet that a link took from the engine, from the core edge of its first word
  task automatic order_sent(input int link, input logic [31:0] first, input int unsigned edge_number);
    int endpoint;
    endpoint = order_endpoint(link, first);
    if (first[31:28] == 4'd5) order_prime(link, first, edge_number);
    if (test_name == "order_doorbell_end")
      $display("order: link %0d takes a packet of type %0d for stream %0d from core edge %0d", link, first[31:28], first[15:0],
               edge_number);
    if (endpoint == ORDER_NONE) return;
    if (first[31:28] == 4'd1) begin
      order_dps[link]++;
      if (link == 0 && order_dps[0] == 8) order_eighth_dp_edge = edge_number;
      if (link == 3 && order_late_dp_edge == 0) begin
        order_late_dp_edge = edge_number;
        if (test_name == "order_fetch" && !(order_dps[0] < 16 && order_dps[1] < 16))
          fail($sformatf("link 3 waited for its TRB read until link 0 or 1 had no TRBs left (%0d and %0d of 16 DPs sent)",
                         order_dps[0], order_dps[1]));
      end
    end
    if (link != 0) return;
    if (first[23]) begin
      // an IN stream of link 0 ends while an OUT ERDY waits
      if (first[31:28] == 4'd6)
        for (int i = 0; i < 32; i++) if (order_waiting_edge[i] != 0 && !order_in[i]) order_beside = 1;
      return;
    end
    if (first[31:28] == 4'd6 && endpoint == order_selected) begin
      order_selected = ORDER_NONE;
      order_deselected_edge = edge_number;
    end else if ((first[31:28] == 4'd1 || first[31:28] == 4'd6) && endpoint != order_selected
                 && order_waiting_edge[endpoint] != 0) begin
      order_selection(endpoint);
    end
  endtask

  // judge a selection against the ERDYs that waited through the last deselection
  task automatic order_selection(input int endpoint);
    if (test_name == "order_erdy" || test_name == "order_erdy_turns")
      $display("order: link 0 selects OUT endpoint %0d", endpoint);
    for (int other = 0; other < 32; other++) begin
      if (other == endpoint || order_waiting_edge[other] == 0 || order_waiting_edge[other] >= order_deselected_edge)
        continue;
      if (test_name == "order_erdy") begin
        if (other < endpoint)
          fail($sformatf("link 0 selects OUT endpoint %0d while endpoint %0d, with a lower index, waits", endpoint,
                         other));
        if (order_waiting_edge[other] < order_waiting_edge[endpoint]) order_index_decisions++;
      end
      if (test_name == "order_erdy_turns" && order_waiting_edge[endpoint] > order_waiting_edge[other]) begin
        order_passed[other]++;
        if (order_passed[other] == 2)
          fail($sformatf("the ERDY of OUT endpoint %0d waits through two selections of later ERDYs, the last for endpoint %0d",
                         other, endpoint));
      end
    end
    order_selected = endpoint;
    order_waiting_edge[endpoint] = 0;
    order_selections++;
  endtask

  // a PRIME, matched to the oldest doorbell for its endpoint and stream
  task automatic order_prime(input int link, input logic [31:0] first, input int unsigned edge_number);
    int doorbell;
    doorbell = ORDER_NONE;
    for (int k = order_doorbells - 1; k >= 0; k--) begin
      int endpoint;
      endpoint = order_doorbell_endpoint[k];
      if (order_prime_edge[k] == 0 && order_link[endpoint] == 2'(link) && order_device[endpoint] == first[27:24]
          && order_in[endpoint] == first[23] && order_doorbell_stream[k] == first[15:0])
        doorbell = k;
    end
    if (doorbell == ORDER_NONE) return;
    order_prime_edge[doorbell] = edge_number;
    $display("order: PRIME of doorbell %0d leaves link %0d at core edge %0d", doorbell, link, edge_number);
    if (test_name != "order_prime") return;
    if (doorbell == 2 && (order_release_edge == 0 || edge_number < order_release_edge))
      fail("the PRIME of doorbell 2, for link 1, leaves before link 0 takes the PRIME it holds");
    if (doorbell == 3 && (order_prime_edge[2] == 0 || edge_number < order_prime_edge[2]))
      fail("the PRIME of doorbell 3 leaves before that of doorbell 2");
  endtask

  // one read per ID, one context write-back at a time, and no context read before the B of its write-back
  task automatic order_fabric();
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast && order_reads_open[m_axi_rid] != 0)
      order_reads_open[m_axi_rid]--;
    if (m_axi_bvalid && m_axi_bready && m_axi_bid < 4) order_last_b[m_axi_bid] = core_edges;
    if (m_axi_bvalid && m_axi_bready && m_axi_bid == 4'd5) begin
      order_writeback_open = 0;
      order_written_address = order_writeback_address;
      order_written_edge = core_edges;
    end
    if (m_axi_arvalid && !m_axi_arready) order_ar_held++;
    if (m_axi_arvalid && m_axi_arready) begin
      if (order_reads_open[m_axi_arid] != 0)
        fail($sformatf("AR ID %0d at %h while a read of that ID is open", m_axi_arid, m_axi_araddr));
      order_reads_open[m_axi_arid]++;
      if (m_axi_arid == 4'd5 && order_writeback_open) begin
        if (m_axi_araddr == order_writeback_address)
          fail($sformatf("context read of %h before the B of its write-back", m_axi_araddr));
        else
          order_overlaps++;
      end
      // a context read just after the B of its own write-back waited for it
      if (m_axi_arid == 4'd5 && order_written_edge != 0 && m_axi_araddr == order_written_address
          && core_edges - order_written_edge < 16)
        order_refetches++;
      if (m_axi_arid == 4'd5) order_fill(m_axi_araddr);
      if (m_axi_arid == 4'd4) begin
        if (m_axi_araddr == order_trb_address) order_repeated_reads++;
        order_trb_address = m_axi_araddr;
      end
      // the order of the starts after AR was held for 100 cycles or more
      if (order_ar_held >= 100 || order_ar_after != 0) begin
        if (order_ar_after < 8 && order_ar_place[m_axi_arid] == ORDER_NONE) order_ar_place[m_axi_arid] = order_ar_after;
        if (order_ar_after == 0) $display("order: AR starts again after %0d held cycles", order_ar_held);
        order_ar_after++;
      end
      order_ar_held = 0;
    end
    if (m_axi_awvalid && m_axi_awready && m_axi_awid == 4'd5) begin
      if (order_writeback_open)
        fail($sformatf("context write-back to %h before the B of the one to %h", m_axi_awaddr, order_writeback_address));
      order_writeback_open = 1;
      order_writeback_address = m_axi_awaddr;
      order_writebacks++;
    end
  endtask

  // the context reads of order_cache's two misses: endpoint 2 stream 11, then endpoint 1 stream 7
  task automatic order_fill(input logic [47:0] address);
    if (test_name != "order_cache") return;
    for (int k = 0; k < 2; k++) begin
      logic [47:0] primary;
      primary = {order_array[k == 0 ? 2 : 1], 4'h0} + 48'(16 * (k == 0 ? 11 : 7));
      if (address == primary && order_fill_edge[k] == 0) order_fill_edge[k] = core_edges;
    end
  endtask

  // events in the order the case lists them, or an event passed over by later ones
  task automatic order_event(input logic [127:0] data);
    int unsigned endpoint, stream;
    endpoint = data[116:112];
    stream = data[63:48];
    if (test_name == "order_events" && order_events_seen < program_words[11]) begin
      int unsigned base;
      base = program_words[10] + 4 * order_events_seen;
      if (program_words[base][15:8] != endpoint || program_words[base][31:16] != stream)
        fail($sformatf("event %0d is of endpoint %0d stream %0d, where endpoint %0d stream %0d comes first",
                       order_events_seen, endpoint, stream, program_words[base][15:8], program_words[base][31:16]));
    end
    if (test_name == "order_event_turns") begin
      if (endpoint == 3) begin
        order_single_written = 1;
      end else if (endpoint == 0) begin
        if (!order_single_written && order_single_ready != 0 && order_link0_events < order_link0_acks
            && order_ack_edge[order_link0_events] > order_single_ready) begin
          order_single_passed++;
          if (order_single_passed == 2)
            fail($sformatf("the event of endpoint 3 waits for room behind two events of endpoint 0 whose TRBs completed after its own (core edges %0d and %0d, its own %0d)",
                           order_passed_edge, order_ack_edge[order_link0_events], order_single_ready));
          order_passed_edge = order_ack_edge[order_link0_events];
        end
        order_link0_events++;
      end
    end
    order_events_seen++;
  endtask

  // requests that the runs expect to be served within a bound
  task automatic order_waits();
    if (order_reported) return;
    if (test_name == "order_prime_held" && order_doorbells > 2 && order_prime_edge[2] == 0
        && core_edges - order_doorbell_edge[2] > ORDER_PRIME_WAIT) begin
      order_reported = 1;
      fail($sformatf("the PRIME of a doorbell for link 1 waits more than %0d core cycles behind link 0, which holds its transmit side",
                     ORDER_PRIME_WAIT));
    end
    if (test_name == "order_fetch_turns" && order_late_erdy_edge != 0 && order_late_dp_edge == 0
        && core_edges - order_late_erdy_edge > ORDER_FETCH_WAIT) begin
      order_reported = 1;
      fail($sformatf("link 3 waits more than %0d core cycles for the TRB read of its first DP, while links 0 and 1 take every TRB read",
                     ORDER_FETCH_WAIT));
    end
  endtask

  // what the run must have reached
  task automatic order_verdict();
    $display("order verdict: %0d selections, %0d events, %0d context write-backs, %0d context reads beside one",
             order_selections, order_events_seen, order_writebacks, order_overlaps);
    if (test_name == "order_erdy" && (order_selections < 4 || order_index_decisions == 0 || !order_beside))
      fail($sformatf("order_erdy did not reach its case: %0d selections, %0d decided by index, IN stream beside %b",
                     order_selections, order_index_decisions, order_beside));
    if (test_name == "order_erdy_turns" && order_selections < 6)
      fail($sformatf("order_erdy_turns reached %0d selections of 6", order_selections));
    if ((test_name == "order_prime" || test_name == "order_prime_held") && order_doorbells > 2)
      $display("order: the PRIME of doorbell 2 leaves %0d core cycles after the doorbell", order_prime_edge[2] - order_doorbell_edge[2]);
    if ((test_name == "order_prime" || test_name == "order_prime_held")
        && (order_doorbells != 4 || order_prime_edge[0] == 0 || order_prime_edge[1] == 0 || order_prime_edge[2] == 0
            || order_prime_edge[3] == 0 || order_release_edge < order_doorbell_edge[2] + 1000))
      fail($sformatf("%s did not reach its case: %0d doorbells, link 0 released at core edge %0d", test_name,
                     order_doorbells, order_release_edge));
    if ((test_name == "order_events" || test_name == "order_event_turns") && order_events_seen != program_words[11])
      fail($sformatf("%s saw %0d events of %0d", test_name, order_events_seen, program_words[11]));
    if (test_name == "order_event_turns" && (order_single_ready == 0 || !order_single_written))
      fail("order_event_turns did not reach its case: link 3's TRB was not acknowledged or its event not written");
    if ((test_name == "order_fetch" || test_name == "order_fetch_turns")
        && (order_late_dp_edge == 0 || order_late_erdy_edge == 0 || order_eighth_dp_edge == 0
            || order_late_erdy_edge > order_eighth_dp_edge))
      fail($sformatf("%s did not reach its case: link 3's ERDY at core edge %0d, link 0's eighth DP at %0d", test_name,
                     order_late_erdy_edge, order_eighth_dp_edge));
    if (test_name == "order_events") begin
      $display("order: events ready at core edges %0d (link 3 data B), %0d (link 0 data B), %0d (link 2 ACK), %0d (link 1 ACK)",
               order_last_b[3], order_last_b[0], order_first_ack[2], order_first_ack[1]);
      if (order_last_b[0] == 0 || order_first_ack[1] == 0 || order_last_b[0] > order_first_ack[1])
        fail("order_events did not reach its case: link 0's event was not ready before link 1's");
    end
    if (test_name == "order_fetch" || test_name == "order_fetch_turns")
      $display("order: link 3's first DP %0d core cycles after its ERDY", order_late_dp_edge - order_late_erdy_edge);
    if (test_name == "order_cache") begin
      $display("order: %0d context reads just after the B of their own write-back; misses filled at core edges %0d and %0d after ERDYs at %0d (link 2) and %0d (link 1)",
               order_refetches, order_fill_edge[0], order_fill_edge[1], order_erdy_edge[2], order_erdy_edge[1]);
      if (order_writebacks < 3 || order_overlaps == 0 || order_refetches == 0)
        fail($sformatf("order_cache did not reach its case: %0d context write-backs, %0d context reads beside one, %0d after their own",
                       order_writebacks, order_overlaps, order_refetches));
      if (order_fill_edge[0] == 0 || order_fill_edge[1] == 0 || order_erdy_edge[2] == 0 || order_erdy_edge[1] == 0
          || order_erdy_edge[2] > order_erdy_edge[1])
        fail("order_cache did not reach its case: the two misses on one set were not both read after their ERDYs");
      else if (order_fill_edge[1] < order_fill_edge[0])
        fail("the context of link 1's later ERDY is read before that of link 2's earlier one on the same set");
    end
    if (test_name == "order_fabric") begin
      $display("order: places after the held AR: link 0 %0d, link 1 %0d, link 2 %0d, link 3 %0d, TRB read %0d",
               order_ar_place[0], order_ar_place[1], order_ar_place[2], order_ar_place[3], order_ar_place[4]);
      if (order_ar_after < 5 || order_ar_place[1] == ORDER_NONE || order_ar_place[2] == ORDER_NONE
          || order_ar_place[3] == ORDER_NONE || order_erdy_edge[1] == 0 || order_erdy_edge[2] == 0
          || order_erdy_edge[1] > order_erdy_edge[2])
        fail("order_fabric did not reach its case: links 1, 2 and 3 did not all wait for the held AR");
      else if (order_ar_place[1] < order_ar_place[2])
        fail("link 1's AR starts before link 2's in a slot that link 2 owns");
    end
    if (test_name == "order_prefetch" && order_repeated_reads == 0)
      fail("order_prefetch did not reach its case: no TRB was read twice in a row");
    if (test_name == "order_doorbell_end"
        && (order_doorbells != 3 || !order_held_at_doorbell || order_first_ack[0] == 0 || order_first_ack[0] > order_doorbell_edge[2]))
      fail($sformatf("order_doorbell_end did not reach its case: %0d doorbells, link 0 held %b at the third, ACK at core edge %0d, third doorbell at %0d",
                     order_doorbells, order_held_at_doorbell, order_first_ack[0], order_doorbell_edge[2]));
  endtask

  // Release 1.2 link checks
  // Every run holds linkN_tx_valid and linkN_rx_ready to change only at clk_port edges, and
  // reg_irq, reg_ack and reg_error only at clk_reg edges, reset pins included, and low in the reset
  // windows check_port and check_reg, which follow the Resets table. The outputs are
  // sampled a quarter core period after each core edge, which no pin change of the bench reaches.
  localparam int OP_RESET_BETWEEN = 'h40;

  logic [7:0] edge_port_after;
  logic [7:0] edge_port_middle;
  logic [2:0] edge_reg_after;
  logic [2:0] edge_reg_middle;
  logic       edge_armed = 0;

  function automatic logic [7:0] port_outputs();
    return {rx_ready[3], rx_ready[2], rx_ready[1], rx_ready[0], tx_valid[3], tx_valid[2], tx_valid[1], tx_valid[0]};
  endfunction

  function automatic logic [2:0] reg_outputs();
    return {reg_error, reg_ack, reg_irq};
  endfunction

  // name the outputs that differ between two samples
  function automatic string changed_outputs(input logic [7:0] port_before, input logic [7:0] port_now,
                                            input logic [2:0] reg_before, input logic [2:0] reg_now);
    string names, name, change;
    names = "";
    for (int b = 0; b < 11; b++) begin
      logic before_bit, now_bit;
      if (b < 8) begin
        before_bit = port_before[b];
        now_bit = port_now[b];
        if (b < 4) name = $sformatf("link%0d_tx_valid", b);
        else name = $sformatf("link%0d_rx_ready", b - 4);
      end else begin
        before_bit = reg_before[b - 8];
        now_bit = reg_now[b - 8];
        if (b == 8) name = "reg_irq";
        else if (b == 9) name = "reg_ack";
        else name = "reg_error";
      end
      if (before_bit === now_bit) continue;
      if (now_bit) change = "rises";
      else change = "falls";
      if (names != "") names = {names, ", "};
      names = {names, name, " ", change};
    end
    return names;
  endfunction

  function automatic string pins_low();
    string names;
    names = "";
    if (!rst_core_n) names = {names, " rst_core_n"};
    if (!rst_port_n) names = {names, " rst_port_n"};
    if (!rst_reg_n) names = {names, " rst_reg_n"};
    if (names == "") return "";
    return {", with", names, " low"};
  endfunction

  // a core edge that is not an edge of the output's clock leaves it as it was
  always @(posedge clk_core) begin
    logic at_port, at_reg;
    at_port = port_edge;
    at_reg = reg_edge;
    #(period_ns / 4.0);
    if (start) begin
      if (edge_armed) begin
        logic [7:0] port_now;
        logic [2:0] reg_now;
        port_now = port_outputs();
        reg_now = reg_outputs();
        if (!at_port && port_now !== edge_port_middle)
          fail($sformatf("%s at a core edge without a clk_port edge%s",
                         changed_outputs(edge_port_middle, port_now, 3'b000, 3'b000), pins_low()));
        if (!at_reg && reg_now !== edge_reg_middle)
          fail($sformatf("%s at a core edge without a clk_reg edge%s",
                         changed_outputs(8'h00, 8'h00, edge_reg_middle, reg_now), pins_low()));
      end
      edge_port_after = port_outputs();
      edge_reg_after = reg_outputs();
    end
  end

  // nothing changes between core edges
  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (start) begin
      edge_port_middle = port_outputs();
      edge_reg_middle = reg_outputs();
      if (edge_armed && (edge_port_middle !== edge_port_after || edge_reg_middle !== edge_reg_after))
        fail($sformatf("%s between clock edges%s", changed_outputs(edge_port_after, edge_port_middle, edge_reg_after,
                                                                   edge_reg_middle), pins_low()));
      edge_armed = 1;
      if (check_port && edge_port_middle != 0)
        fail($sformatf("link outputs %b (rx_ready, tx_valid of links 3 to 0) high at clk_port edge %0d after rst_port_n and %0d after rst_core_n fell%s",
                       edge_port_middle, port_low_edges, core_port_low_edges, pins_low()));
      if (check_reg && edge_reg_middle != 0)
        fail($sformatf("register outputs %b (reg_error, reg_ack, reg_irq) high at clk_reg edge %0d after rst_reg_n and %0d after rst_core_n fell%s",
                       edge_reg_middle, reg_low_edges, core_reg_low_edges, pins_low()));
    end
  end

  // A reset pin falls in a core cycle that ends without an edge of its domain's clock (clk_port for
  // rst_core_n) while the output named by the case is high, then a register read follows the reset.
  task automatic reset_between_edges(input int unsigned kind, input int unsigned cycles, input logic [15:0] address,
                                     input logic [31:0] expected);
    logic got, error, high;
    logic [31:0] data;
    string watched, pin;
    @(posedge clk_core);
    while (!(kind == 2 ? reg_edge : port_edge)) @(posedge clk_core);
    @(negedge clk_core);
    high = (kind == 2) ? reg_irq : rx_ready[0];
    if (kind == 2) watched = "reg_irq";
    else watched = "link0_rx_ready";
    if (kind == 0) pin = "rst_core_n";
    else if (kind == 1) pin = "rst_port_n";
    else pin = "rst_reg_n";
    if (!high) fail($sformatf("%s did not reach its case: %s low as the reset pin falls", test_name, watched));
    case (kind)
      0: rst_core_n = 0;
      1: rst_port_n = 0;
      default: rst_reg_n = 0;
    endcase
    $display("host lowers %s between clock edges at %0.3f ns, %s %b", pin, $realtime, watched, high);
    core_cycles(cycles);
    case (kind)
      0: rst_core_n = 1;
      1: rst_port_n = 1;
      default: rst_reg_n = 1;
    endcase
    if (kind == 0) begin
      ring_size = 0;
      ring_index = 0;
      ring_cycle = 1;
      events_seen = 0;
      events_released = 0;
    end
    wait_reset_end(kind);
    if (kind == 0) core_release_edge = core_edges;
    registers.next_cycle();
    registers.present(0, address, 0);
    registers.wait_ack(got, data, error);
    if (!got || error || data != expected)
      fail($sformatf("first read after the reset: acknowledged %b, data %h, expected %h", got, data, expected));
    else $display("host read %h after the reset", data);
  endtask

  // Transmit side after an IN ACK, in the runs below: an OUT DP that waits with its data read and
  // its credit given IDLE_MARGIN core cycles before the ACK was presented follows the ACK at once.
  // The DPs of each link's OUT stream are counted from its first, so these runs neither rewind
  // nor read a DP twice, and their buffers are 16-byte aligned.
  localparam int IDLE_MARGIN = 64;
  localparam int IDLE_PACKETS = 256;
  localparam int IDLE_GRANTS = 16;

  logic        idle_run = 0;
  int unsigned idle_read_bytes [0:3];
  int unsigned idle_ready_edge [0:3][0:IDLE_PACKETS - 1];
  int unsigned idle_ready_count [0:3];
  int unsigned idle_dps [0:3];
  logic [31:0] idle_tx_word0 [0:3];
  int unsigned idle_tx_index [0:3];
  int unsigned idle_presented [0:3];
  logic        idle_held [0:3];
  int unsigned idle_ack_edge [0:3];
  logic        idle_after_ack [0:3];
  int unsigned idle_gap [0:3];
  int unsigned idle_judged [0:3];
  int unsigned idle_worst [0:3];
  logic [31:0] idle_rx_word0 [0:3];
  logic [31:0] idle_rx_word1 [0:3];
  int unsigned idle_rx_index [0:3];
  logic [31:0] idle_grant [0:3][0:IDLE_GRANTS - 1];
  int unsigned idle_grant_edge [0:3][0:IDLE_GRANTS - 1];
  int unsigned idle_grants [0:3];

  initial begin
    for (int n = 0; n < 4; n++) begin
      idle_read_bytes[n] = 0;
      idle_ready_count[n] = 0;
      idle_dps[n] = 0;
      idle_tx_index[n] = 0;
      idle_held[n] = 0;
      idle_after_ack[n] = 0;
      idle_gap[n] = 0;
      idle_judged[n] = 0;
      idle_worst[n] = 0;
      idle_rx_index[n] = 0;
      idle_grants[n] = 0;
    end
    wait (start);
    idle_run = (test_name == "tx_after_ack" || test_name == "workload");
  end

  // a waiting DP counts as ready when its data and a grant of its number came before the ACK
  function automatic logic idle_ready(input int n, input int unsigned packet, input int unsigned ack_edge);
    logic granted;
    if (packet >= idle_ready_count[n] || idle_ready_edge[n][packet] + IDLE_MARGIN > ack_edge) return 0;
    granted = 0;
    for (int i = 0; i < idle_grants[n] && i < IDLE_GRANTS; i++) begin
      int unsigned credit, distance;
      credit = (idle_grant[n][i][9:5] > 4) ? 4 : idle_grant[n][i][9:5];
      distance = 5'(packet - idle_grant[n][i][4:0]);
      if (idle_grant_edge[n][i] + IDLE_MARGIN <= ack_edge && distance < credit) granted = 1;
    end
    return granted;
  endfunction

  always @(posedge clk_core) begin
    if (idle_run && rst_core_n && rst_port_n) begin
      if (m_axi_rvalid && m_axi_rready && m_axi_rid < 4) begin
        idle_read_bytes[m_axi_rid] += 16;
        if (idle_read_bytes[m_axi_rid] == 1024 * (idle_ready_count[m_axi_rid] + 1)
            && idle_ready_count[m_axi_rid] < IDLE_PACKETS) begin
          idle_ready_edge[m_axi_rid][idle_ready_count[m_axi_rid]] = core_edges;
          idle_ready_count[m_axi_rid]++;
        end
      end
      if (port_edge)
        for (int n = 0; n < 4; n++) begin
          // OUT grants from the device
          if (rx_valid[n] && rx_ready[n]) begin
            if (rx_sop[n]) begin
              idle_rx_word0[n] = rx_data[n];
              idle_rx_index[n] = 1;
            end else begin
              if (idle_rx_index[n] == 1) idle_rx_word1[n] = rx_data[n];
              idle_rx_index[n]++;
            end
            if (rx_eop[n] && !rx_error[n] && idle_rx_index[n] == 3 && !idle_rx_word0[n][23]
                && (idle_rx_word0[n][31:28] == 4'd2 || idle_rx_word0[n][31:28] == 4'd4)) begin
              idle_grant[n][idle_grants[n] % IDLE_GRANTS] = idle_rx_word1[n];
              idle_grant_edge[n][idle_grants[n] % IDLE_GRANTS] = core_edges;
              idle_grants[n]++;
            end
          end

          // the first packet presented after an IN ACK
          if (tx_valid[n] && tx_sop[n] && !idle_held[n]) begin
            idle_presented[n] = core_edges;
            if (idle_after_ack[n]) begin
              idle_after_ack[n] = 0;
              if (tx_data[n][31:28] == 4'd1 && !tx_data[n][23] && idle_ready(n, idle_dps[n], idle_ack_edge[n])) begin
                idle_judged[n]++;
                if (idle_gap[n] > idle_worst[n]) idle_worst[n] = idle_gap[n];
                if (idle_gap[n] != 0)
                  fail($sformatf("link%0d transmit side idles %0d port cycles after an IN ACK before OUT DP %0d, whose data and credit were ready",
                                 n, idle_gap[n], idle_dps[n]));
              end
            end
          end else if (idle_after_ack[n] && !tx_valid[n]) begin
            idle_gap[n]++;
          end
          idle_held[n] = tx_valid[n] && !tx_ready[n];
          if (tx_valid[n] && tx_ready[n]) begin
            if (tx_sop[n]) begin
              idle_tx_word0[n] = tx_data[n];
              if (tx_data[n][31:28] == 4'd1 && !tx_data[n][23]) idle_dps[n]++;
            end
            if (tx_eop[n] && idle_tx_word0[n][31:28] == 4'd2 && idle_tx_word0[n][23]) begin
              idle_after_ack[n] = 1;
              idle_gap[n] = 0;
              idle_ack_edge[n] = idle_presented[n];
            end
          end
        end
    end
  end

  task automatic idle_verdict(inout int unsigned total);
    if (!idle_run) return;
    for (int n = 0; n < 4; n++)
      if (idle_judged[n] != 0)
        $display("idle check: link%0d, %0d IN ACKs followed by a ready OUT DP, longest idle %0d port cycles", n,
                 idle_judged[n], idle_worst[n]);
    if (test_name == "tx_after_ack" && idle_judged[0] < 4) begin
      $display("ERROR bench: tx_after_ack did not reach its case: %0d IN ACKs on link0 were followed by a ready OUT DP",
               idle_judged[0]);
      total++;
    end
  endtask

  // Sustained rate of each link and direction, from the link device's window after warm-up
  task automatic link_rate(input int n, input int direction, output int unsigned span, output int unsigned packets,
                           output int unsigned limit, output logic both);
    case (n)
      0: link[0].device.sustained_rate(direction, span, packets, limit, both);
      1: link[1].device.sustained_rate(direction, span, packets, limit, both);
      2: link[2].device.sustained_rate(direction, span, packets, limit, both);
      default: link[3].device.sustained_rate(direction, span, packets, limit, both);
    endcase
  endtask

  localparam int RATE_LEAST = 2;

  task automatic rate_verdict(inout int unsigned total);
    real worst [0:1];
    worst = '{0.0, 0.0};
    for (int d = 0; d < 2; d++)
      for (int n = 0; n < 4; n++) begin
        int unsigned span, packets, limit;
        logic both;
        real per_packet;
        string side;
        if (d == 0) side = "tx";
        else side = "rx";
        link_rate(n, d, span, packets, limit, both);
        if (packets < RATE_LEAST || !both) begin
          $display("ERROR bench: link%0d %s sustained rate not measured: %0d DPs in the window, other direction active %b",
                   n, side, packets, both);
          total++;
          continue;
        end
        per_packet = real'(span) / packets;
        if (per_packet > worst[d]) worst[d] = per_packet;
        $display("rate: link%0d %s %0d DPs of 1,024 bytes in %0d port cycles, %0.2f per DP; link rate %0d port cycles, %0.2f per DP",
                 n, side, packets, span, per_packet, limit, real'(limit) / packets);
        $display("FIGURE link%0d_%s_port_cycles_per_dp %0.2f", n, side, per_packet);
        if (span > limit) begin
          $display("ERROR bench: link%0d %s sustained rate %0.2f port cycles per 1,024-byte DP, over the link rate of %0.2f",
                   n, side, per_packet, real'(limit) / packets);
          total++;
        end
      end
    $display("FIGURE tx_port_cycles_per_dp %0.2f", worst[0]);
    $display("FIGURE rx_port_cycles_per_dp %0.2f", worst[1]);
  endtask

  // Release cases
  // A run named release_* watches the pins for these rules: W beats in AW
  // order (release_write_order), the receive slots after a link reset (release_port_reset_in),
  // the old stream of a deselected endpoint (release_deselect_*), the TRB reads of a link that
  // waits behind others (release_fetch_share) and the selection whose first DP must wait
  // (release_first_dp_*), whose DP the link device judges. The checks that need the whole run
  // give their verdict when the host program raises flag 63.
  localparam int RELEASE_FLAG = 63;

  // core cycles that link 3 may wait for the completion of its next TRB
  localparam int RELEASE_TRB_WAIT = 5000;
  localparam int RELEASE_SHARE_TRBS = 20;

  // The IN TRB of release_port_reset_in, and the core cycles after rst_port_n falls in which a DP
  // whose last burst starts may still count as written, while the reset reaches the IN unit.
  localparam int RELEASE_RESET_TRB = 48000;
  localparam int RELEASE_RESET_MARGIN = 16;

  // Port cycles after the deselecting packet's last word from which no DP or END of the old
  // selection may start; +deselect_bound=N sets another.
  int unsigned release_deselect_bound = 64;

  logic        release_run = 0;
  logic        release_judged = 0;
  int unsigned release_port_edges = 0;

  // AW bursts in handshake order, for the W beats that follow them
  logic [3:0]   release_aw_id [$];
  logic [47:0]  release_aw_address [$];
  int unsigned  release_aw_beats [$];
  logic [127:0] release_aw_before [$];
  logic [127:0] release_w_data [$];
  int unsigned  release_w_beat = 0;
  logic         release_w_reported = 0;

  // the last AW handshake, for an event and a write-back started back to back
  int           release_last_id = -1;
  int unsigned  release_last_edge = 0;
  logic         release_last_behind = 0;
  int unsigned  release_orders [0:1];
  int unsigned  release_behind_payload [0:1];

  // link resets of release_port_reset_in: the round's payload bursts, their beats and the DPs at
  // each reset, and the DPs that the stream keeps
  int unsigned  release_round_bursts = 0;
  int unsigned  release_round_beats = 0;
  int unsigned  release_round_dps = 0;
  int unsigned  release_cutoff_edge = 0;
  logic         release_cut = 0;
  int unsigned  release_kept = 0;
  int unsigned  release_resets = 0;
  int unsigned  release_resets_writing = 0;
  logic         release_port_low = 0;

  // selections seen at the pins, by link, direction and DEVICE_EP
  logic [31:0]  release_rx_first [0:3];
  logic [31:0]  release_rx_second [0:3];
  int unsigned  release_rx_words [0:3];
  logic         release_tx_held [0:3];
  int           release_selected [0:3][0:1][0:15];
  int           release_deselected [0:3][0:1][0:15];
  int unsigned  release_deselect_edge [0:3][0:1][0:15];
  logic [3:0]   release_deselect_kind [0:3][0:1][0:15];
  logic         release_bound_reported [0:3][0:1][0:15];
  int unsigned  release_deselections = 0;
  int unsigned  release_full_deselections = 0;

  // release_fetch_share: link 3's TRBs and the polls of links 0 and 1
  int unsigned  release_share_erdy = 0;
  int unsigned  release_share_progress = 0;
  int unsigned  release_share_done = 0;
  int unsigned  release_share_polls [0:1];
  int unsigned  release_share_polls_after [0:1];
  logic         release_share_reported = 0;

  // release_held_end: its two rounds on link 0, each with the ACK that ends the TRBs of stream 1
  // and the last word of the PRIME of stream 9 that the link held after its first word
  localparam int RELEASE_END_BOUND = 8;
  logic [31:0]  release_tx_word0 [0:3];
  int unsigned  release_held_round = 0;
  int unsigned  release_held_ack [1:2] = '{0, 0};
  int unsigned  release_held_prime_end [1:2] = '{0, 0};
  logic         release_held_watch = 0;
  logic         release_held_next = 0;
  int unsigned  release_held_gap = 0;
  int unsigned  release_held_nrdy = 0;
  logic         release_held_new_dp = 0;
  logic         release_held_reported = 0;

  // release_event_queue: DPs of OUT stream 1 started, TRBs acknowledged and events whose AW started,
  // the most events owed with the ring full, and the event order
  localparam int RELEASE_QUEUE_TRBS = 12;
  localparam int RELEASE_QUEUE_OWED = 4;
  int unsigned  release_queue_started = 0;
  int unsigned  release_queue_acked = 0;
  int unsigned  release_queue_written = 0;
  int unsigned  release_queue_owed_full = 0;
  int unsigned  release_queue_events = 0;
  logic [47:0]  release_queue_pointer = 0;
  logic         release_queue_reported = 0;

  // release_first_dp_*: a selection whose first DP cannot start when it is made, on a context hit
  // with its first TRB prefetched. In the owed cases the ERDY of stream 17 of DEVICE_EP 6 on link 1
  // waits behind stream 1 of DEVICE_EP 4 and selects it once that stream's NRDY has left four
  // events owed with the event ring full. In the NUMP 0 cases ERDY(0, NUMP 0) selects stream 1 of
  // DEVICE_EP 1 on link 0, and the device's ACK gives credit later. The host program watches the
  // first TRB for a second read once its prefetch is seen.
  localparam int FIRST_DP_OWED = 4;
  localparam int FIRST_DP_FULL_CYCLES = 2000;
  localparam int FIRST_DP_CREDIT_CYCLES = 250;
  logic         first_dp_owed_case = 0;
  logic         first_dp_nump_case = 0;
  int           first_dp_link = -1;
  int unsigned  first_dp_device = 0;
  int unsigned  first_dp_stream = 0;
  logic         first_dp_erdy = 0;
  int unsigned  first_dp_erdy_port = 0;
  int unsigned  first_dp_nump = 0;
  int unsigned  first_dp_acked = 0;
  int unsigned  first_dp_written = 0;
  logic         first_dp_selected = 0;
  int unsigned  first_dp_select_port = 0;
  int unsigned  first_dp_select_edge = 0;
  int unsigned  first_dp_owed_then = 0;
  logic         first_dp_full_then = 0;
  int unsigned  first_dp_event_edge = 0;
  int unsigned  first_dp_credit_port = 0;
  int unsigned  first_dp_context_reads = 0;
  logic         first_dp_started = 0;
  int unsigned  first_dp_start_edge = 0;
  logic         first_dp_trb_again = 0;

  initial begin
    release_orders = '{0, 0};
    release_behind_payload = '{0, 0};
    release_share_polls = '{0, 0};
    release_share_polls_after = '{0, 0};
    for (int n = 0; n < 4; n++) begin
      release_rx_words[n] = 0;
      release_tx_held[n] = 0;
      for (int d = 0; d < 2; d++)
        for (int e = 0; e < 16; e++) begin
          release_selected[n][d][e] = -1;
          release_deselected[n][d][e] = -1;
          release_deselect_edge[n][d][e] = 0;
          release_deselect_kind[n][d][e] = 0;
          release_bound_reported[n][d][e] = 0;
        end
    end
    if ($value$plusargs("deselect_bound=%d", release_deselect_bound))
      $display("release: deselect bound %0d port cycles", release_deselect_bound);
    wait (start);
    release_run = (test_name.len() > 8 && test_name.substr(0, 7) == "release_");
    if (release_run) $display("release checks of %s on, deselect bound %0d port cycles", test_name, release_deselect_bound);
    if (release_case("release_first_dp_owed")) begin
      first_dp_owed_case = 1;
      first_dp_link = 1;
      first_dp_device = 6;
      first_dp_stream = 17;
    end
    if (release_case("release_first_dp_nump0")) begin
      first_dp_nump_case = 1;
      first_dp_link = 0;
      first_dp_device = 1;
      first_dp_stream = 1;
    end
  end

  always @(posedge clk_core) begin
    if (release_run) begin
      release_fabric();
      if (first_dp_link >= 0) first_dp_fabric();
      if (release_case("release_port_reset_in")) release_link_reset();
      if (!rst_port_n || !rst_core_n) release_forget_selections();
      if (port_edge) begin
        release_port_edges++;
        for (int n = 0; n < 4; n++) begin
          if (tx_valid[n] && tx_sop[n] && !release_tx_held[n]) release_tx_start(n, tx_data[n]);
          if (tx_valid[n] && tx_ready[n]) release_tx_taken(n);
          release_tx_held[n] = tx_valid[n] && !tx_ready[n];
          if (rx_valid[n] && rx_ready[n]) release_rx_word(n);
        end
      end
      if (event_valid) release_event(event_data);
      if (release_case("release_fetch_share")) release_share_wait();
      if (all_flags[RELEASE_FLAG] && !release_judged) begin
        release_judged = 1;
        release_verdict();
      end
    end
  end

  // a run that ends before its verdict fails
  final begin
    if (release_run && !release_judged) begin
      $display("ERROR bench: %s ended before the host program asked for the release verdict", test_name);
      $display("BENCH FAIL");
    end
  end

  // a run of the case or of a copy of it, named with a suffix
  function automatic logic release_case(input string name);
    return test_name == name || (test_name.len() > name.len() && test_name.substr(0, name.len()) == {name, "_"});
  endfunction

  // Check each W beat of an event or a context write-back against the AW that it follows
  task automatic release_fabric();
    if (!rst_core_n) begin
      release_aw_id.delete();
      release_aw_address.delete();
      release_aw_beats.delete();
      release_aw_before.delete();
      release_w_data.delete();
      release_w_beat = 0;
      return;
    end
    if (m_axi_awvalid && m_axi_awready) begin
      if (release_case("release_write_order")) release_pair(m_axi_awid);
      release_aw_id.push_back(m_axi_awid);
      release_aw_address.push_back(m_axi_awaddr);
      release_aw_beats.push_back(m_axi_awlen + 1);
      release_aw_before.push_back(memory.read_word(m_axi_awaddr[19:4]));
      if (m_axi_awid == 4'd4 && release_case("release_event_queue")) begin
        release_queue_written++;
        release_queue_owed();
      end
      if (m_axi_awid == 4'd1 && release_case("release_port_reset_in") && (!release_cut || core_edges <= release_cutoff_edge)) begin
        release_round_bursts++;
        release_round_beats += m_axi_awlen + 1;
      end
    end
    // W beats may come ahead of their AW, so they wait for it in a queue of their own
    if (m_axi_wvalid && m_axi_wready) release_w_data.push_back(m_axi_wdata);
    while (release_w_data.size() != 0 && release_aw_id.size() != 0) begin
      logic [3:0] id;
      logic [47:0] address;
      logic [127:0] data;
      id = release_aw_id[0];
      address = release_aw_address[0] + 48'(16 * release_w_beat);
      data = release_w_data.pop_front();
      if (id == 4'd4 && data[111:106] != 6'd32 && !release_w_reported) begin
        release_w_reported = 1;
        fail($sformatf("W beat out of AW order: the beat of the event write (ID 4) to %h is not an event TRB (type %0d, SCT field %0d)",
                       address, data[111:106], data[3:1]));
      end
      if (id == 4'd5 && !release_w_reported) begin
        if (data[111:106] == 6'd32) begin
          release_w_reported = 1;
          fail($sformatf("W beat out of AW order: the beat of the context write-back (ID 5) to %h is an event TRB of endpoint %0d with code %0d",
                         address, data[116:112], data[95:88]));
        end else if (data[127:81] != 0 || data[3:1] != release_aw_before[0][3:1]) begin
          release_w_reported = 1;
          fail($sformatf("W beat out of AW order: the beat of the context write-back (ID 5) to %h has SCT %0d where the context has %0d",
                         address, data[3:1], release_aw_before[0][3:1]));
        end
      end
      release_w_beat++;
      if (release_w_beat == release_aw_beats[0]) begin
        release_w_beat = 0;
        void'(release_aw_id.pop_front());
        void'(release_aw_address.pop_front());
        void'(release_aw_beats.pop_front());
        void'(release_aw_before.pop_front());
      end
    end

  endtask

  // Count an event and a write-back whose AWs are taken in consecutive core cycles while the W
  // channel still owes beats of an earlier payload burst, by the ID that went first
  task automatic release_pair(input logic [3:0] id);
    logic behind;
    string cycles;
    behind = 0;
    cycles = (core_edges - release_last_edge == 1) ? "core cycle" : "core cycles";
    foreach (release_aw_id[i]) if (release_aw_id[i] < 4'd4) behind = 1;
    if ((id == 4'd4 || id == 4'd5) && (release_last_id == 9 - int'(id))) begin
      $display("release: ID %0d starts, then ID %0d %0d %s later%s", release_last_id, id,
               core_edges - release_last_edge, cycles, release_last_behind ? ", with a payload burst still on W" : "");
      if (core_edges - release_last_edge == 1) begin
        release_orders[release_last_id - 4]++;
        if (release_last_behind) release_behind_payload[release_last_id - 4]++;
      end
    end
    release_last_id = id;
    release_last_edge = core_edges;
    release_last_behind = behind;
  endtask

  // release_port_reset_in: what the link's round had reached when rst_port_n fell
  task automatic release_link_reset();
    if (!rst_port_n && !release_port_low) begin
      release_resets++;
      release_cut = 1;
      release_cutoff_edge = core_edges + RELEASE_RESET_MARGIN;
      if (release_round_dps >= 1 && release_round_bursts >= 2 && release_round_bursts < 8) release_resets_writing++;
      $display("release: link reset %0d with %0d DPs received and %0d payload bursts of %0d beats issued since the ERDY",
               release_resets, release_round_dps, release_round_bursts, release_round_beats);
    end
    release_port_low = !rst_port_n;
  endtask

  // collect the header words of a packet that the engine takes
  task automatic release_rx_word(input int link);
    if (rx_sop[link]) begin
      release_rx_first[link] = rx_data[link];
      release_rx_words[link] = 1;
    end else if (release_rx_words[link] == 1) begin
      release_rx_second[link] = rx_data[link];
      release_rx_words[link] = 2;
    end
    if (rx_eop[link] && !rx_error[link] && release_rx_words[link] == 2)
      release_received(link, release_rx_first[link], release_rx_second[link]);
  endtask

  // ERDY and NRDY select and deselect, from the port cycle of their last word
  task automatic release_received(input int link, input logic [31:0] first, input logic [31:0] second);
    int unsigned kind, direction, device, stream;
    kind = first[31:28];
    direction = first[23];
    device = first[27:24];
    stream = first[15:0];
    if (release_case("release_port_reset_in") && link == 1) begin
      if (kind == 4) begin
        release_round_bursts = 0;
        release_round_beats = 0;
        release_round_dps = 0;
        release_cut = 0;
      end
      if (kind == 1) release_round_dps++;
    end
    if (link == 3 && kind == 4 && release_case("release_fetch_share") && release_share_erdy == 0) begin
      release_share_erdy = core_edges;
      release_share_progress = core_edges;
    end
    if (link == 0 && direction == 0 && stream == 1 && release_case("release_held_end")) begin
      if (kind == 2 && release_held_round < 2) release_held_ack[release_held_round + 1] = release_port_edges;
      if (kind == 3 && release_held_round == 1) release_held_nrdy = release_port_edges;
    end
    if (link == 0 && direction == 0 && stream == 1 && kind == 2 && release_case("release_event_queue")) begin
      release_queue_acked = second[4:0];
      release_queue_owed();
    end
    if (link == first_dp_link && direction == 0) first_dp_received(kind, device, stream, second);
    if (kind == 4) begin
      if (release_deselected[link][direction][device] == int'(stream)) release_deselected[link][direction][device] = -1;
      if (release_selected[link][direction][device] != -1 && release_selected[link][direction][device] != int'(stream))
        release_deselect(link, direction, device, release_selected[link][direction][device], kind);
      release_selected[link][direction][device] = stream;
    end
    if (kind == 3 && release_selected[link][direction][device] == int'(stream)) begin
      release_deselect(link, direction, device, stream, kind);
      release_selected[link][direction][device] = -1;
    end
  endtask

  // a link reset deselects every stream
  task automatic release_forget_selections();
    for (int n = 0; n < 4; n++) begin
      release_rx_words[n] = 0;
      for (int d = 0; d < 2; d++)
        for (int e = 0; e < 16; e++) begin
          release_selected[n][d][e] = -1;
          release_deselected[n][d][e] = -1;
        end
    end
  endtask

  task automatic release_deselect(input int link, input int unsigned direction, input int unsigned device,
                                  input int stream, input int unsigned kind);
    release_deselected[link][direction][device] = stream;
    release_deselect_edge[link][direction][device] = release_port_edges;
    release_deselect_kind[link][direction][device] = kind;
    release_bound_reported[link][direction][device] = 0;
    release_deselections++;
    if (ring_size != 0 && events_seen - events_released >= ring_size - 1) release_full_deselections++;
    $display("release: link %0d %s deselects %s stream %0d of DEVICE_EP %0d at port cycle %0d, event ring %s", link,
             kind == 4 ? "ERDY" : "NRDY", direction ? "IN" : "OUT", stream, device, release_port_edges,
             (ring_size != 0 && events_seen - events_released >= ring_size - 1) ? "full" : "not full");
  endtask

  // a DP or END that the engine starts to present
  task automatic release_tx_start(input int link, input logic [31:0] first);
    int unsigned kind, direction, device, late;
    kind = first[31:28];
    direction = first[23];
    device = first[27:24];
    if (release_case("release_fetch_share") && link < 2 && kind == 6) begin
      release_share_polls[link]++;
      if (release_share_done == RELEASE_SHARE_TRBS) release_share_polls_after[link]++;
    end
    if (link == 0 && release_case("release_held_end")) release_held_start(kind, first[15:0]);
    if (link == 0 && kind == 1 && first[15:0] == 1 && release_case("release_event_queue")) release_queue_start();
    if (link == first_dp_link && kind == 1 && direction == 0 && device == first_dp_device && first[15:0] == first_dp_stream)
      first_dp_start();
    if (kind == 6 && release_selected[link][direction][device] == int'(first[15:0]))
      release_selected[link][direction][device] = -1;
    if ((kind != 1 && kind != 6) || release_deselected[link][direction][device] != int'(first[15:0])) return;
    late = release_port_edges - release_deselect_edge[link][direction][device];
    $display("release: link %0d starts %s of deselected %s stream %0d %0d port cycles after its deselection", link,
             kind == 1 ? "a DP" : "END", direction ? "IN" : "OUT", first[15:0], late);
    if (late > release_deselect_bound && !release_bound_reported[link][direction][device]) begin
      release_bound_reported[link][direction][device] = 1;
      fail($sformatf("%s of %s stream %0d of DEVICE_EP %0d on link %0d starts after the bound of %0d port cycles from the %s that deselected it (%0d port cycles)",
                     kind == 1 ? "a DP" : "END", direction ? "IN" : "OUT", first[15:0], device, link,
                     release_deselect_bound, release_deselect_kind[link][direction][device] == 4 ? "ERDY" : "NRDY", late));
    end
  endtask

  // a word that the link takes
  task automatic release_tx_taken(input int link);
    if (tx_sop[link]) release_tx_word0[link] = tx_data[link];
    if (link != 0 || !tx_eop[link] || !release_case("release_held_end")) return;
    if (release_tx_word0[0][31:28] == 5 && release_tx_word0[0][15:0] == 9 && release_held_round < 2) begin
      release_held_round++;
      release_held_prime_end[release_held_round] = release_port_edges;
      release_held_watch = 1;
    end
  endtask

  // release_held_end: the packet after the held PRIME, and an END of the old selection after NRDY
  task automatic release_held_start(input int unsigned kind, input int unsigned stream);
    int unsigned late;
    if (release_held_watch) begin
      release_held_watch = 0;
      $display("release: link 0 offers packet type %0d of stream %0d %0d port cycles after the last word of held PRIME %0d",
               kind, stream, release_port_edges - release_held_prime_end[release_held_round], release_held_round);
      if (release_held_round == 1) begin
        release_held_next = (kind == 6 && stream == 1);
        release_held_gap = release_port_edges - release_held_prime_end[1];
      end
    end
    if (stream != 1 || release_held_nrdy == 0 || release_held_new_dp) return;
    if (kind == 1) release_held_new_dp = 1;
    late = release_port_edges - release_held_nrdy;
    if (kind == 6 && late > RELEASE_END_BOUND && !release_held_reported) begin
      release_held_reported = 1;
      fail($sformatf("the END of the old selection of OUT stream 1 starts %0d port cycles after the NRDY that deselected it, beyond %0d",
                     late, RELEASE_END_BOUND));
    end
  endtask

  // release_event_queue: the events owed, counted once the ACK is taken and until the event's AW
  task automatic release_queue_owed();
    int unsigned owed;
    owed = (release_queue_acked > release_queue_written) ? release_queue_acked - release_queue_written : 0;
    if (ring_size != 0 && events_seen - events_released >= ring_size - 1 && owed > release_queue_owed_full) begin
      release_queue_owed_full = owed;
      $display("release: link 0 owes %0d events of OUT stream 1 with the event ring full", owed);
    end
  endtask

  // Every TRB has IOC and one DP, so the events owed and the DPs beyond the acknowledged one
  // together are the DPs started less the events whose AW started.
  task automatic release_queue_start();
    int unsigned ahead;
    ahead = release_queue_started - release_queue_written;
    if (ahead >= RELEASE_QUEUE_OWED && !release_queue_reported) begin
      release_queue_reported = 1;
      fail($sformatf("DP %0d of an IOC TRB of OUT stream 1 starts while %0d events are owed and %0d DPs are beyond the acknowledged one, %0d in all",
                     release_queue_started, release_queue_acked - release_queue_written,
                     release_queue_started - release_queue_acked, ahead));
    end
    release_queue_started++;
  endtask

  // release_event_queue: every event once, in TRB order
  task automatic release_queue_event(input logic [127:0] data);
    if (release_queue_events != 0 && data[47:0] != release_queue_pointer + 48'd16 && !release_queue_reported) begin
      release_queue_reported = 1;
      fail($sformatf("event %0d of OUT stream 1 is for TRB %h, expected the next TRB %h", release_queue_events,
                     data[47:0], release_queue_pointer + 48'd16));
    end
    release_queue_pointer = data[47:0];
    release_queue_events++;
  endtask

  task automatic release_event(input logic [127:0] data);
    if (release_case("release_event_queue") && data[116:112] == 0 && data[63:48] == 1) release_queue_event(data);
    if (release_case("release_port_reset_in") && data[95:88] == 26 && data[116:112] == 1 && data[63:48] == 9)
      release_stopped(data[87:64]);
    if (release_case("release_fetch_share") && data[116:112] == 3 && release_share_done < RELEASE_SHARE_TRBS) begin
      release_share_done++;
      release_share_progress = core_edges;
    end
  endtask

  // A link reset keeps the DPs whose data has left the receive buffer, at least those the device
  // holds ACKs for and none whose bursts had not all started, and the device resumes the stream
  // from the event's position
  task automatic release_stopped(input int unsigned residual);
    int unsigned kept, acked, written;
    acked = link[1].device.release_acked;
    written = release_kept + release_round_beats / 64;
    kept = (RELEASE_RESET_TRB - residual) / 1024;
    $display("release: the code-26 event of link reset %0d keeps %0d DPs of stream 9; the device holds ACKs for %0d, the bursts of %0d have started",
             release_resets, kept, acked, written);
    if (residual > RELEASE_RESET_TRB || (RELEASE_RESET_TRB - residual) % 1024 != 0)
      fail($sformatf("code-26 event of IN stream 9 with residual %0d, which is not a whole number of DPs", residual));
    else if (kept < acked)
      fail($sformatf("code-26 event of IN stream 9 keeps %0d DPs, but the engine had acknowledged %0d", kept, acked));
    else if (kept > written)
      fail($sformatf("code-26 event of IN stream 9 keeps %0d DPs, but the bursts of only %0d had started when the link was reset", kept, written));
    release_kept = kept;
    link[1].device.release_resume = kept;
    link[1].device.release_resume_valid = 1;
  endtask

  // release_fetch_share: link 3's next TRB within its bound
  task automatic release_share_wait();
    if (release_share_reported || release_share_erdy == 0 || release_share_done == RELEASE_SHARE_TRBS) return;
    if (core_edges - release_share_progress > RELEASE_TRB_WAIT) begin
      release_share_reported = 1;
      fail($sformatf("link 3's IN stream waits more than %0d core cycles for TRB %0d of %0d while links 0 and 1 poll (%0d and %0d ENDs)",
                     RELEASE_TRB_WAIT, release_share_done + 1, RELEASE_SHARE_TRBS, release_share_polls[0],
                     release_share_polls[1]));
    end
  endtask

  // release_first_dp_*: the selecting packet, the leaving stream's ACKs and the credit after NUMP 0
  task automatic first_dp_received(input int unsigned kind, input int unsigned device, input int unsigned stream,
                                   input logic [31:0] second);
    if (first_dp_owed_case && device == 4 && stream == 1) begin
      if (kind == 2) first_dp_acked = second[4:0];
      if (kind == 3 && !first_dp_selected) begin
        first_dp_selected = 1;
        first_dp_select_port = release_port_edges;
        first_dp_select_edge = core_edges;
        first_dp_owed_then = (first_dp_acked > first_dp_written) ? first_dp_acked - first_dp_written : 0;
        first_dp_full_then = ring_size != 0 && events_seen - events_released >= ring_size - 1;
        $display("release: NRDY of OUT stream 1 with %0d events owed, event ring %0s", first_dp_owed_then,
                 first_dp_full_then ? "full" : "not full");
      end
    end
    if (device != first_dp_device || stream != first_dp_stream) return;
    if (kind == 4 && !first_dp_erdy) begin
      first_dp_erdy = 1;
      first_dp_erdy_port = release_port_edges;
      first_dp_nump = second[9:5];
      if (first_dp_nump_case) begin
        first_dp_selected = 1;
        first_dp_select_port = release_port_edges;
        first_dp_select_edge = core_edges;
      end
    end
    if (kind == 2 && first_dp_nump_case && first_dp_selected && first_dp_credit_port == 0)
      first_dp_credit_port = release_port_edges;
  endtask

  // release_first_dp_*: event writes, and context reads before the first DP
  task automatic first_dp_fabric();
    if (!rst_core_n) return;
    if (m_axi_awvalid && m_axi_awready && m_axi_awid == 4'd4) begin
      first_dp_written++;
      if (first_dp_selected && first_dp_event_edge == 0) first_dp_event_edge = core_edges;
    end
    if (m_axi_arvalid && m_axi_arready && m_axi_arid == 4'd5 && first_dp_selected && !first_dp_started)
      first_dp_context_reads++;
  endtask

  // release_first_dp_*: the first DP of the selected stream, and whether its first TRB was read again
  task automatic first_dp_start();
    if (!first_dp_selected || first_dp_started) return;
    first_dp_started = 1;
    first_dp_start_edge = core_edges;
    first_dp_trb_again = memory.watch_hit;
    $display("release: link %0d offers the first DP of stream %0d %0d core cycles after the packet that selected it",
             first_dp_link, first_dp_stream, first_dp_start_edge - first_dp_select_edge);
  endtask

  // what the run must have reached
  task automatic release_verdict();
    $display("release verdict: %0d deselections, %0d of them with the event ring full, %0d link resets",
             release_deselections, release_full_deselections, release_resets);
    if (release_case("release_write_order")) begin
      $display("release: ID 5 then ID 4 in consecutive core cycles %0d times (%0d behind a payload burst), ID 4 then ID 5 %0d times (%0d)",
               release_orders[1], release_behind_payload[1], release_orders[0], release_behind_payload[0]);
      if (release_behind_payload[0] == 0 || release_behind_payload[1] == 0)
        fail("release_write_order did not reach its case: the event and the write-back did not start back to back in both orders behind a payload burst");
    end
    if (release_case("release_port_reset_in") && release_resets_writing == 0)
      fail("release_port_reset_in did not reach its case: no link reset came while a received DP was being written");
    if ((release_case("release_deselect_erdy") || release_case("release_deselect_nrdy")) && release_full_deselections == 0)
      fail($sformatf("%s did not reach its case: no deselection came with the event ring full", test_name));
    if (release_case("release_held_end")) begin
      $display("release: first round, the END follows held PRIME %b after %0d port cycles, %0d after the ACK; second round, NRDY %0d port cycles after the ACK",
               release_held_next, release_held_gap, release_held_prime_end[1] - release_held_ack[1],
               release_held_nrdy == 0 ? -1 : int'(release_held_nrdy - release_held_ack[2]));
      if (!release_held_next || release_held_gap > 1 || release_held_nrdy == 0
          || release_held_nrdy - release_held_ack[2] < release_held_prime_end[1] - release_held_ack[1])
        fail($sformatf("%s did not reach its case: the NRDY did not come once the END was the packet the link takes next",
                       test_name));
    end
    if (release_case("release_event_queue")) begin
      $display("release: %0d events of OUT stream 1 in TRB order, at most %0d owed with the event ring full, %0d DPs started",
               release_queue_events, release_queue_owed_full, release_queue_started);
      if (release_queue_events != RELEASE_QUEUE_TRBS)
        fail($sformatf("%0d events of OUT stream 1, expected one for each of its %0d TRBs", release_queue_events,
                       RELEASE_QUEUE_TRBS));
      if (release_queue_owed_full < RELEASE_QUEUE_OWED)
        fail($sformatf("%s did not reach its case: the OUT unit never owed four events with the event ring full", test_name));
    end
    if (first_dp_owed_case) begin
      $display("release: ERDY of stream 17 %0s; NRDY of stream 1 with %0d events owed, ring %0s; first event %0d core cycles after it; %0d context reads, first TRB read again %b, before the first DP of stream 17",
               !first_dp_erdy ? "not seen" : first_dp_erdy_port < first_dp_select_port ? "before the NRDY" : "after the NRDY",
               first_dp_owed_then, first_dp_full_then ? "full" : "not full",
               first_dp_event_edge == 0 ? -1 : int'(first_dp_event_edge - first_dp_select_edge),
               first_dp_context_reads, first_dp_trb_again);
      if (!first_dp_erdy || !first_dp_selected || first_dp_erdy_port >= first_dp_select_port
          || first_dp_owed_then < FIRST_DP_OWED || !first_dp_full_then)
        fail($sformatf("%s did not reach its case: the waiting ERDY did not select stream 17 with four events owed and the event ring full",
                       test_name));
      else if (first_dp_event_edge != 0 && first_dp_event_edge - first_dp_select_edge < FIRST_DP_FULL_CYCLES)
        fail($sformatf("%s did not reach its case: an event was written within %0d core cycles of the NRDY", test_name,
                       FIRST_DP_FULL_CYCLES));
      else if (!first_dp_started || first_dp_context_reads != 0 || first_dp_trb_again)
        fail($sformatf("%s did not reach its case: stream 17 was not selected on a context hit with its first TRB prefetched",
                       test_name));
    end
    if (first_dp_nump_case) begin
      $display("release: ERDY of stream 1 with NUMP %0d; first ACK %0d port cycles after it; %0d context reads, first TRB read again %b, before the first DP",
               first_dp_nump, first_dp_credit_port == 0 ? -1 : int'(first_dp_credit_port - first_dp_select_port),
               first_dp_context_reads, first_dp_trb_again);
      if (!first_dp_selected || first_dp_nump != 0)
        fail($sformatf("%s did not reach its case: the ERDY that selected stream 1 did not carry NUMP 0", test_name));
      else if (first_dp_credit_port == 0 || first_dp_credit_port - first_dp_select_port < FIRST_DP_CREDIT_CYCLES)
        fail($sformatf("%s did not reach its case: no ACK of stream 1 came %0d port cycles or more after its ERDY",
                       test_name, FIRST_DP_CREDIT_CYCLES));
      else if (!first_dp_started || first_dp_context_reads != 0 || first_dp_trb_again)
        fail($sformatf("%s did not reach its case: stream 1 was not selected on a context hit with its first TRB prefetched",
                       test_name));
    end
    if (release_case("release_fetch_share")) begin
      $display("release: link 3 did %0d of %0d TRBs in %0d core cycles after its ERDY; links 0 and 1 ended %0d and %0d polls, %0d and %0d after link 3's last TRB",
               release_share_done, RELEASE_SHARE_TRBS, release_share_progress - release_share_erdy, release_share_polls[0],
               release_share_polls[1], release_share_polls_after[0], release_share_polls_after[1]);
      if (release_share_done != RELEASE_SHARE_TRBS || release_share_polls_after[0] == 0 || release_share_polls_after[1] == 0)
        fail("release_fetch_share did not reach its case: links 0 and 1 were not still polling when the stream of link 3 had moved");
    end
  endtask

  // reset_port: an OUT ACK that meets the link reset acknowledges all of its DPs or none of them,
  // on the streams of endpoints 2 to 5, one on each link, whose TRB the ACK covers in part
  localparam int ACK_RESET_TRB = 8192;
  localparam int ACK_RESET_BYTES = 4096;
  int unsigned ack_reset_whole [0:3] = '{0, 0, 0, 0};
  int unsigned ack_reset_none [0:3] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    if (event_valid && test_name == "reset_port" && event_data[95:88] == 26 && event_data[116:112] >= 2
        && event_data[116:112] <= 5)
      ack_reset_event(int'(event_data[116:112]) - 2, event_data[63:48], event_data[87:64]);
  end

  task automatic ack_reset_event(input int link, input int unsigned stream, input int unsigned residual);
    if (residual == ACK_RESET_TRB)
      ack_reset_none[link]++;
    else if (residual == ACK_RESET_TRB - ACK_RESET_BYTES)
      ack_reset_whole[link]++;
    else
      fail($sformatf("code-26 event of OUT stream %0d on link %0d with residual %0d: the ACK that met the link reset counts for %0d of its %0d bytes",
                     stream, link, residual, ACK_RESET_TRB - residual, ACK_RESET_BYTES));
  endtask

  task automatic ack_reset_verdict(inout int unsigned total);
    if (test_name != "reset_port") return;
    for (int n = 0; n < 4; n++) begin
      $display("ACK at reset: link%0d, %0d ACKs taken whole and %0d dropped", n, ack_reset_whole[n], ack_reset_none[n]);
      if (ack_reset_whole[n] == 0 || ack_reset_none[n] == 0) begin
        $display("ERROR bench: reset_port did not reach its case: on link%0d the link reset did not come both before and after the engine took the ACK", n);
        total++;
      end
    end
  endtask

  // Doorbell across the R beat of a TRB read
  // The host holds the TRB read of a slot that it fills after the read's AR, so the read returns
  // the slot as it was, and rings the doorbell so that the register port samples it a given
  // number of core cycles after the read's R beat, or before it if negative. The port samples
  // only on clk_reg edges, so the host places the R beat instead, no sooner than BEAT_LEAST core
  // cycles after the AR.
  localparam int OP_HOLD_AR = 'h41;
  localparam int OP_DOORBELL_AT_BEAT = 'h42;
  localparam int BEAT_LEAST = 9;

  logic         beat_pending = 0;
  int           beat_offset = 0;
  logic         beat_seen = 0;
  int unsigned  beat_edge = 0;
  logic [127:0] beat_data = 0;
  logic         beat_sampled = 0;
  int unsigned  beat_sample_edge = 0;
  int unsigned  beat_doorbells = 0;

  task automatic doorbell_at_beat(input logic [4:0] endpoint, input logic [15:0] stream, input int offset);
    longint sample, beat;
    if (memory.held_slot < 0 || memory.held_released) begin
      fail($sformatf("doorbell for ep %0d stream %0d placed at the R beat of a TRB read, but no read is held", endpoint,
                     stream));
      write_register(16'h0800, {stream, 11'd0, endpoint});
      return;
    end

    // find the first sampling edge whose beat is still to come and late enough after the AR
    // A released read's beat comes two core edges after the release at the soonest, so a doorbell
    // sampled more than two core cycles after the beat is presented in a later clk_reg cycle.
    registers.next_cycle();
    sample = longint'(memory.now) + 4;
    while (sample - offset < longint'(memory.now) + 2 || sample - offset < longint'(memory.held_ar_now) + BEAT_LEAST)
      sample += 4;
    beat = sample - offset;

    // release the read, then present the doorbell in the clk_reg cycle before that edge
    beat_offset = offset;
    beat_seen = 0;
    beat_sampled = 0;
    beat_pending = 1;
    memory.release_held(beat);
    while (longint'(memory.now) + 4 < sample) registers.next_cycle();
    $display("host doorbell ep %0d stream %0d, %0d core cycles from the R beat of the TRB read of %h, %0d core cycles after its AR",
             endpoint, stream, offset, WINDOW + 48'(16 * memory.watch_index), beat - longint'(memory.held_ar_now));
    write_register(16'h0800, {stream, 11'd0, endpoint});
  endtask

  // the held read's R beat and the edge that samples the doorbell, from the pins
  always @(posedge clk_core) begin
    if (beat_pending) begin
      if (m_axi_rvalid && m_axi_rready && m_axi_rid == 4'd4 && !beat_seen) begin
        beat_seen = 1;
        beat_edge = core_edges;
        beat_data = m_axi_rdata;
      end
      if (reg_edge && reg_req && reg_write && reg_addr == 16'h0800 && !beat_sampled) begin
        beat_sampled = 1;
        beat_sample_edge = core_edges;
      end
      if (beat_seen && beat_sampled) begin
        beat_pending = 0;
        beat_judge();
      end
    end
  end

  task automatic beat_judge();
    int seen;
    seen = int'(beat_sample_edge) - int'(beat_edge);
    beat_doorbells++;
    $display("doorbell %0d sampled %0d core cycles after the R beat of the held TRB read", beat_doorbells, seen);
    if (seen != beat_offset)
      fail($sformatf("%s did not reach its case: the doorbell was sampled %0d core cycles from the R beat of the held TRB read, not %0d",
                     test_name, seen, beat_offset));
    if (beat_data == memory.read_word(memory.watch_index))
      fail($sformatf("%s did not reach its case: the held TRB read of %h returned the TRB that the host posts there, not the slot as it was",
                     test_name, WINDOW + 48'(16 * memory.watch_index)));
  endtask

  task automatic beat_verdict(inout int unsigned total);
    if (!beat_pending) return;
    $display("ERROR bench: the doorbell placed at the R beat of a held TRB read was not sampled, or the R beat never came");
    total++;
  endtask

  // event scoreboard
  always @(posedge clk_core) begin
    if (event_valid) check_event(event_address, event_data);
  end

  task automatic check_event(input logic [47:0] address, input logic [127:0] data);
    int unsigned index, endpoint, stream, code, residual, found;
    logic [47:0] pointer;
    logic cycle;
    index = ring_index;
    cycle = ring_cycle;
    pointer = data[47:0];
    stream = data[63:48];
    residual = data[87:64];
    code = data[95:88];
    endpoint = data[116:112];
    $display("event %0d: ep %0d stream %0d TRB %h residual %0d code %0d", events_seen, endpoint, stream,
             pointer, residual, code);
    if (address != ring_base + 48'(16 * index)) fail($sformatf("event written at %h, ring entry %0d is at %h",
                                                              address, index, ring_base + 48'(16 * index)));
    if (data[96] != cycle) fail($sformatf("event cycle bit %b, producer cycle state %b", data[96], cycle));
    if (data[111:106] != 32) fail($sformatf("event type %0d", data[111:106]));
    if (data[105:97] != 0 || data[127:117] != 0) fail("event reserved bits set");
    if (ring_size != 0 && events_seen - events_released >= ring_size - 1)
      fail("event written into a full ring");
    if (ring_size != 0) begin
      ring_index = (ring_index + 1) % ring_size;
      if (ring_index == 0) ring_cycle = !ring_cycle;
    end
    events_seen++;
    if (code == 26) stopped_events++;
    found = 0;
    for (int i = 0; i < program_words[11] && found == 0; i++) begin
      int unsigned base;
      base = program_words[10] + 4 * i;
      if (event_used[i] || program_words[base][15:8] != endpoint || program_words[base][31:16] != stream) continue;
      found = 1;
      event_used[i] = 1;
      // An expected residual of FFxxxxxx takes the one written, which the case's own check judges
      if (program_words[base][7:0] != code || program_words[base + 1] != pointer[31:0]
          || program_words[base + 2][15:0] != pointer[47:32]
          || (program_words[base + 3] != residual && program_words[base + 3][31:24] != 8'hFF))
        fail($sformatf("event of ep %0d stream %0d: TRB %h residual %0d code %0d, expected TRB %h residual %0d code %0d",
                       endpoint, stream, pointer, residual, code,
                       {program_words[base + 2][15:0], program_words[base + 1]}, program_words[base + 3],
                       program_words[base][7:0]));
    end
    if (found == 0) fail($sformatf("unexpected event of ep %0d stream %0d code %0d", endpoint, stream, code));
  endtask

  // host program
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    registers.access(1, address, data, read_data, error);
    if (error) fail($sformatf("write of %h to %h answered with reg_error", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic error;
    registers.access(0, address, 0, data, error);
    if (error) fail($sformatf("read of %h answered with reg_error", address));
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(negedge clk_core);
  endtask

  // a reset pin: assert on a falling edge, release after the count
  task automatic pulse_reset(input int unsigned kind, input int unsigned cycles);
    @(negedge clk_core);
    case (kind)
      0: rst_core_n = 0;
      1: rst_port_n = 0;
      default: rst_reg_n = 0;
    endcase
    $display("host lowers %s at %0.3f ns", kind == 0 ? "rst_core_n" : "rst_port_n", $realtime);
    core_cycles(cycles);
    case (kind)
      0: rst_core_n = 1;
      1: rst_port_n = 1;
      default: rst_reg_n = 1;
    endcase
    $display("host raises %s at %0.3f ns", kind == 0 ? "rst_core_n" : "rst_port_n", $realtime);
  endtask

  // wait until the second edge of a domain after release, then for the start of its next cycle
  task automatic wait_reset_end(input int unsigned kind);
    int unsigned edges;
    edges = 0;
    while (edges < 2) begin
      @(posedge clk_core);
      if (kind == 0 || (kind == 1 && port_edge) || (kind == 2 && reg_edge)) edges++;
    end
    @(negedge clk_core);
  endtask

  // Divider load of the start-up sequence, offset core edges past the last load modulo 4. A pulse
  // in phase must leave the phase outputs unchanged on every edge. Out of phase a divided clock
  // may skip an edge or give a short period up to edge 3, so they are checked from there.
  task automatic load_dividers(input int unsigned offset, input logic [15:0] address, input logic [31:0] expected);
    logic got, error;
    logic [31:0] data;
    @(negedge clk_core);
    rst_port_n = 0;
    rst_reg_n = 0;
    $display("host lowers rst_port_n and rst_reg_n at %0.3f ns", $realtime);
    core_cycles(16);

    // pulse so that edge 0 lies offset edges past a multiple of 4 from the last load
    while (since_sync % 4 != (offset + 3) % 4) @(negedge clk_core);
    phase_from = (offset % 4 == 0) ? 0 : 2;
    divider_sync = 1;
    @(negedge clk_core);
    divider_sync = 0;
    if (offset % 4 == 0) $display("host pulses divider_sync in phase at %0.3f ns", $realtime);
    else $display("host pulses divider_sync %0d edges out of phase at %0.3f ns", offset, $realtime);
    core_cycles(11);
    rst_port_n = 1;
    rst_reg_n = 1;
    $display("host raises rst_port_n and rst_reg_n after edge 11 of the pulse, at %0.3f ns", $realtime);

    wait_reset_end(2);
    registers.present(0, address, 0);
    registers.wait_ack(got, data, error);
    if (!got || error || data != expected)
      fail($sformatf("first read after the divider load: acknowledged %b, data %h, expected %h", got, data, expected));
    else $display("host read %h in the first clk_reg cycle after the divider load", data);
  endtask

  int unsigned host_pc;

  task automatic run_host();
    int unsigned pc, op, argument, waited;
    logic [31:0] data;
    logic error;
    pc = program_words[1];
    forever begin
      op = program_words[pc][31:24];
      argument = program_words[pc][23:0];
      host_pc = pc;
      case (op)
        OP_WRITE: begin
          write_register(program_words[pc + 1], program_words[pc + 2]);
          pc += 3;
        end
        OP_READ: begin
          read_register(program_words[pc + 1], data);
          if ((data & program_words[pc + 3]) != (program_words[pc + 2] & program_words[pc + 3]))
            fail($sformatf("register %h reads %h, expected %h under mask %h", program_words[pc + 1], data,
                           program_words[pc + 2], program_words[pc + 3]));
          pc += 4;
        end
        OP_READ_ERROR: begin
          registers.access(0, program_words[pc + 1], 0, data, error);
          if (!error || data != 0) fail($sformatf("read of %h: reg_error %b, data %h", program_words[pc + 1], error, data));
          pc += 2;
        end
        OP_WRITE_ERROR: begin
          registers.access(1, program_words[pc + 1], program_words[pc + 2], data, error);
          if (!error) fail($sformatf("write to %h without reg_error", program_words[pc + 1]));
          pc += 3;
        end
        OP_DOORBELL: begin
          $display("host doorbell ep %0d stream %0d", argument, program_words[pc + 1]);
          write_register(16'h0800, {program_words[pc + 1][15:0], 11'd0, 5'(argument)});
          pc += 2;
        end
        OP_WAIT_EVENTS: begin
          waited = 0;
          while (events_seen < argument && waited < TIMEOUT) begin
            @(negedge clk_core);
            waited++;
          end
          if (events_seen < argument) fail($sformatf("timed out waiting for event %0d (%0d seen)", argument, events_seen));
          events_released = argument;
          write_register(16'h001C, (ring_start + argument) % ring_size);
          pc += 1;
        end
        OP_DELAY: begin
          core_cycles(argument);
          pc += 1;
        end
        OP_MEMORY: begin
          memory.write_word(argument, {program_words[pc + 4], program_words[pc + 3], program_words[pc + 2],
                                       program_words[pc + 1]});
          pc += 5;
        end
        OP_KNOB: begin
          memory.set_knob(argument, program_words[pc + 1]);
          pc += 2;
        end
        OP_ARM_AR: begin
          memory.arm_watch(argument, program_words[pc + 1]);
          pc += 2;
        end
        OP_WAIT_AR: begin
          waited = 0;
          while (!memory.watch_hit && waited < TIMEOUT) begin
            @(negedge clk_core);
            waited++;
          end
          if (!memory.watch_hit) fail($sformatf("timed out waiting for AR ID %0d at %h", memory.watch_id,
                                                WINDOW + 48'(16 * memory.watch_index)));
          pc += 1;
        end
        OP_SIGNAL: begin
          host_flags[argument] = 1;
          pc += 1;
        end
        OP_WAIT: begin
          waited = 0;
          while (!all_flags[argument] && waited < 4 * TIMEOUT) begin
            @(negedge clk_core);
            waited++;
          end
          if (!all_flags[argument]) fail($sformatf("timed out waiting for flag %0d", argument));
          pc += 1;
        end
        OP_CHECK_MEMORY: begin
          int unsigned bad;
          bad = 0;
          for (int unsigned i = argument; i < argument + program_words[pc + 1]; i++)
            if (memory.read_word(i) !== memory.expected_word(i)) begin
              if (bad < 4) fail($sformatf("memory at %h is %h, expected %h", WINDOW + 48'(16 * i),
                                          memory.read_word(i), memory.expected_word(i)));
              bad++;
            end
          $display("host checked %0d memory words at %h, %0d differ", program_words[pc + 1],
                   WINDOW + 48'(16 * argument), bad);
          pc += 2;
        end
        OP_EVENT_RING: begin
          // the enqueue index runs on across a new ring, so the bench follows EVENT_ENQUEUE
          ring_base = WINDOW + 48'(16 * program_words[pc + 1]);
          write_register(16'h0010, ring_base[31:0]);
          write_register(16'h0014, 32'(ring_base[47:32]));
          write_register(16'h0018, argument);
          read_register(16'h0020, data);
          ring_size = argument;
          ring_start = data[12:0];
          ring_index = data[12:0];
          ring_cycle = data[31];
          events_seen = 0;
          events_released = 0;
          write_register(16'h001C, ring_start);
          $display("host event ring of %0d entries at %h, enqueue %0d, cycle %b", argument, ring_base,
                   ring_index, ring_cycle);
          pc += 2;
        end
        OP_CHECK_EVENTS: begin
          for (int i = 0; i < program_words[11]; i++)
            if (!event_used[i] && i < argument) begin
              int unsigned base;
              base = program_words[10] + 4 * i;
              fail($sformatf("missing event of ep %0d stream %0d code %0d", program_words[base][15:8],
                             program_words[base][31:16], program_words[base][7:0]));
            end
          pc += 1;
        end
        OP_NAME: begin
          string name;
          name = "";
          for (int i = 1; i <= 4; i++)
            for (int b = 0; b < 4; b++)
              if (program_words[pc + i][8 * b +: 8] != 0) name = {name, string'(program_words[pc + i][8 * b +: 8])};
          $display("SCENARIO %s", name);
          pc += 5;
        end
        OP_WAIT_IRQ: begin
          waited = 0;
          while (reg_irq !== argument[0] && waited < TIMEOUT) begin
            @(negedge clk_core);
            waited++;
          end
          if (reg_irq !== argument[0]) fail($sformatf("reg_irq stays %b", reg_irq));
          pc += 1;
        end
        OP_REG_RESET: begin
          logic got;
          // assert the reset as the request is presented, so the access is in flight when it hits
          registers.next_cycle();
          registers.present(0, program_words[pc + 1], 0);
          rst_reg_n = 0;
          $display("host lowers rst_reg_n at %0.3f ns with a read of %h presented", $realtime, program_words[pc + 1]);
          core_cycles(4 * argument);
          registers.withdraw();
          rst_reg_n = 1;
          $display("host raises rst_reg_n at %0.3f ns", $realtime);
          wait_reset_end(2);
          registers.present(0, program_words[pc + 1], 0);
          registers.wait_ack(got, data, error);
          if (!got || error || data != program_words[pc + 2])
            fail($sformatf("first read after the register reset: acknowledged %b, data %h, expected %h",
                           got, data, program_words[pc + 2]));
          else $display("host read %h in the first cycle after the register reset", data);
          pc += 3;
        end
        OP_CORE_RESET: begin
          logic got;
          pulse_reset(0, argument);
          ring_size = 0;
          ring_index = 0;
          ring_cycle = 1;
          events_seen = 0;
          events_released = 0;
          wait_reset_end(0);
          core_release_edge = core_edges;
          registers.next_cycle();
          registers.present(0, program_words[pc + 1], 0);
          registers.wait_ack(got, data, error);
          if (!got || error || data != program_words[pc + 2])
            fail($sformatf("first read after the core reset: acknowledged %b, data %h, expected %h",
                           got, data, program_words[pc + 2]));
          else $display("host read %h in the first cycle after the core reset", data);
          pc += 3;
        end
        OP_PORT_RESET: begin
          logic got;
          pulse_reset(1, argument);
          wait_reset_end(1);
          registers.next_cycle();
          registers.present(0, 16'h0008, 0);
          registers.wait_ack(got, data, error);
          if (!got || error) fail("STATUS read after the port reset not acknowledged");
          else $display("host STATUS %h in the first cycle after the port reset", data);
          pc += 1;
        end
        OP_WAIT_LINKS: begin
          waited = 0;
          while (!(link_done[0] && link_done[1] && link_done[2] && link_done[3]) && waited < 4 * TIMEOUT) begin
            @(negedge clk_core);
            waited++;
          end
          if (!(link_done[0] && link_done[1] && link_done[2] && link_done[3]))
            fail("link programs did not finish");
          pc += 1;
        end
        OP_AW_ORDER: begin
          aw_order_ids = program_words[pc + 1];
          aw_order_seen = 0;
          aw_order_left = argument;
          $display("host expects the next %0d AW IDs to be %h, lowest digit first", argument, aw_order_ids);
          pc += 2;
        end
        OP_TEST_MODE: begin
          test_mode_request = argument[0];
          waited = 0;
          while (test_mode !== argument[0] && waited < 100) begin
            @(negedge clk_core);
            waited++;
          end
          if (test_mode !== argument[0]) fail($sformatf("test_mode did not change to %0d", argument[0]));
          else $display("host sets test_mode %0d at %0.3f ns, scan_en %b", test_mode, $realtime, scan_en);
          pc += 1;
        end
        OP_DIVIDER_LOAD: begin
          load_dividers(argument, program_words[pc + 1], program_words[pc + 2]);
          pc += 3;
        end
        OP_HOLD_AR: begin
          memory.arm_held_watch(argument, program_words[pc + 1]);
          pc += 2;
        end
        OP_DOORBELL_AT_BEAT: begin
          doorbell_at_beat(argument[4:0], program_words[pc + 1][15:0], int'($signed(argument[15:8])));
          pc += 2;
        end
        OP_RESET_BETWEEN: begin
          reset_between_edges(argument[1:0], argument[23:8], program_words[pc + 1], program_words[pc + 2]);
          pc += 3;
        end
        OP_END: break;
        default: begin
          fail($sformatf("bad host program word %h at %0d", program_words[pc], pc));
          break;
        end
      endcase
    end
  endtask

  // watchdog
  initial begin
    int unsigned limit;
    #1;
    limit = program_words[12];
    if (limit == 0) limit = 2000000;
    wait (core_edges > limit);
    $display("ERROR bench: watchdog expired after %0d core cycles", limit);
    $display("host at word %0d (%h), %0d events seen", host_pc, program_words[host_pc], events_seen);
    $display("link0: threads %s; %s; waiting for '%s' '%s'", link[0].device.status[0], link[0].device.status[1],
             link[0].device.waiting[0], link[0].device.waiting[1]);
    $display("link1: threads %s; %s; waiting for '%s' '%s'", link[1].device.status[0], link[1].device.status[1],
             link[1].device.waiting[0], link[1].device.waiting[1]);
    $display("link2: threads %s; %s; waiting for '%s' '%s'", link[2].device.status[0], link[2].device.status[1],
             link[2].device.waiting[0], link[2].device.waiting[1]);
    $display("link3: threads %s; %s; waiting for '%s' '%s'", link[3].device.status[0], link[3].device.status[1],
             link[3].device.waiting[0], link[3].device.waiting[1]);
    $display("BENCH FAIL");
    $finish;
  end

  // run
  initial begin
    errors = 0;
    core_edges = 0;
    synced = 0;
    since_sync = 0;
    phase_from = 4;
    port_edge = 0;
    reg_edge = 0;
    divided_port_edge = 0;
    divided_reg_edge = 0;
    port_low_edges = 0;
    reg_low_edges = 0;
    core_port_low_edges = 0;
    core_reg_low_edges = 0;
    core_release_edge = 0;
    host_flags = '0;
    aw_order_left = 0;
    aw_order_seen = 0;
    aw_order_ids = 0;
    start = 0;
    ring_size = 0;
    ring_base = 0;
    ring_start = 0;
    ring_index = 0;
    ring_cycle = 1;
    events_seen = 0;
    events_released = 0;
    stopped_events = 0;
    for (int i = 0; i < 4096; i++) event_used[i] = 0;
    rst_core_n = 0;
    rst_port_n = 0;
    rst_reg_n = 0;
    divider_sync = 0;
    test_mode_request = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 65536; i++) program_words[i] = 0;
    $readmemh({"tests/cases/", test_name, ".cmd"}, program_words);
    if (program_words[0] != 32'h53454331) begin
      $display("ERROR bench: case file tests/cases/%s.cmd missing or not a case", test_name);
      $display("BENCH FAIL");
      $finish;
    end else begin
      run_case();
    end
  end

  task automatic run_case();
    int unsigned total;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    memory.set_knob(39, seed * 32'h9E3779B9);

    // divider pulse during reset, then release the resets
    core_cycles(4);
    divider_sync = 1;
    core_cycles(1);
    divider_sync = 0;
    core_cycles(12);
    rst_core_n = 1;
    rst_port_n = 1;
    rst_reg_n = 1;
    wait_reset_end(0);
    core_release_edge = core_edges;
    start = 1;

    run_host();

    // verdict
    core_cycles(20);
    total = errors + memory_errors + register_errors;
    for (int n = 0; n < 4; n++) total += link_errors[n];
    if (program_words[13][0]) begin
      int unsigned packet_cycles;
      packet_cycles = 0;
      for (int n = 0; n < 4; n++) if (link_packet_cycles[n] > packet_cycles) packet_cycles = link_packet_cycles[n];
      if (packet_cycles == 0) begin
        $display("ERROR bench: no 1,024-byte data packet was sent with its ready held high");
        total++;
      end
      $display("FIGURE packet_port_cycles %0d", packet_cycles);
      $display("FIGURE fabric_stall_cycles %0d", stall_cycles);
      rate_verdict(total);
    end
    idle_verdict(total);
    ack_reset_verdict(total);
    beat_verdict(total);
    if (program_words[13][1]) begin
      $display("ERDY measurements %0d, table phases seen %b", link_erdy_count[0], link_erdy_phases[0]);
      if (link_erdy_count[0] < 16 || link_erdy_phases[0] != 16'hFFFF) begin
        $display("ERROR bench: fewer than 16 ERDYs measured, or not at every fabric-table slot phase");
        total++;
      end
      $display("FIGURE erdy_to_ar_cycles %0d", link_erdy_cycles[0]);
    end
    if (aw_order_left != 0) begin
      $display("ERROR bench: %0d AWs of the order check never came", aw_order_left);
      total++;
    end
    for (int n = 0; n < 4; n++)
      if (link_erdy_cycles[n] > ERDY_LIMIT) begin
        $display("ERROR bench: link%0d ERDY reached its first AR after %0d core cycles, over %0d", n,
                 link_erdy_cycles[n], ERDY_LIMIT);
        total++;
      end
    $display("errors: bench %0d, fabric %0d, registers %0d, links %0d %0d %0d %0d; %0d events, %0d error responses",
             errors, memory_errors, register_errors, link_errors[0], link_errors[1], link_errors[2],
             link_errors[3], events_seen, error_responses);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
