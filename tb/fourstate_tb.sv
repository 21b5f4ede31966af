// Four-state check of the control outputs

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int CYCLES = 3000;

  // memory layout of the one stream
  localparam logic [47:0] ARRAY = 48'h0000_1000_0000;
  localparam logic [47:0] RING = 48'h0000_1000_1000;
  localparam logic [47:0] BUFFER = 48'h0000_1000_2000;
  localparam logic [47:0] EVENTS = 48'h0000_1000_3000;

  // link packet types
  localparam logic [3:0] ACK = 4'd2;
  localparam logic [3:0] ERDY = 4'd4;
  localparam logic [3:0] PRIME = 4'd5;
  localparam logic [3:0] DP = 4'd1;
  localparam logic [3:0] END = 4'd6;

  logic clk_core;
  logic rst_core_n;
  logic rst_port_n;
  logic rst_reg_n;
  logic divider_sync;
  logic clk_port_phase;
  logic clk_reg_phase;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready;
  logic [3:0][31:0] tx_data;
  logic [3:0]       tx_sop;
  logic [3:0]       tx_eop;
  logic [3:0][1:0]  tx_empty;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_ready;
  logic [3:0][31:0] rx_data;
  logic [3:0]       rx_sop;
  logic [3:0]       rx_eop;
  logic [3:0][1:0]  rx_empty;
  logic [3:0]       rx_error;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_irq;

  // verdict state
  int unsigned failures;
  int unsigned unknown_count;
  logic        checking;
  int unsigned checked_cycles;

  stream_engine dut (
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

  // core clock
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // own dividers: the edge that samples divider_sync is edge 0, clk_port rises on odd edges
  // and clk_reg on edges 3, 7, 11 and so on
  logic        synced;
  int unsigned since_sync;
  int unsigned core_edges;
  logic        port_edge;
  logic        reg_edge;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (divider_sync) begin
      synced <= 1'b1;
      since_sync <= 0;
    end else begin
      since_sync <= since_sync + 1;
    end
  end

  assign port_edge = synced && (since_sync % 2 == 0);
  assign reg_edge = synced && (since_sync % 4 == 2);

  // fabric subordinate: always ready, reads answered in order from the layout above
  logic [3:0]  read_id [$];
  logic [47:0] read_address [$];
  int unsigned read_beats [$];
  logic [3:0]  write_id [$];
  logic [3:0]  response_id [$];
  int unsigned read_beat;
  int unsigned read_count;
  int unsigned write_count;

  function automatic logic [127:0] memory_word(input logic [47:0] address);
    logic [127:0] word;
    word = '0;
    // stream context of stream 1: primary ring, cycle state 1
    if (address == ARRAY + 48'd16) word = {47'd0, 17'd0, 16'd0, RING[47:4], 3'd1, 1'b1};
    // one normal TRB of 64 bytes with IOC, then a TRB whose cycle bit does not match
    if (address == RING) word = {16'd0, 6'd1, 4'd0, 1'b1, 4'd0, 1'b1, 15'd0, 17'd64, 16'd0, BUFFER};
    if (address >= BUFFER && address < BUFFER + 48'd64) word = {4{address[31:0] ^ 32'hA5C3_0F96}};
    return word;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_id.delete();
      read_address.delete();
      read_beats.delete();
      write_id.delete();
      response_id.delete();
      read_beat = 0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_id.push_back(m_axi_arid);
        read_address.push_back(m_axi_araddr);
        read_beats.push_back(m_axi_arlen + 1);
        read_count++;
      end
      if (m_axi_awvalid && m_axi_awready) write_id.push_back(m_axi_awid);
      if (m_axi_wvalid && m_axi_wready && m_axi_wlast && write_id.size() > 0) begin
        response_id.push_back(write_id.pop_front());
        write_count++;
      end

      // one R beat per cycle, in order
      if (m_axi_rvalid && m_axi_rready) begin
        read_beat++;
        if (m_axi_rlast) begin
          void'(read_id.pop_front());
          void'(read_address.pop_front());
          void'(read_beats.pop_front());
          read_beat = 0;
        end
      end
      m_axi_rvalid <= 1'b0;
      if (read_id.size() > 0) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= read_id[0];
        m_axi_rdata <= memory_word(read_address[0] + 48'(16 * read_beat));
        m_axi_rlast <= (read_beat + 1 == read_beats[0]);
      end

      // one B response at a time
      if (m_axi_bvalid && m_axi_bready) m_axi_bvalid <= 1'b0;
      if ((!m_axi_bvalid || m_axi_bready) && response_id.size() > 0) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= response_id.pop_front();
      end
    end
  end

  assign m_axi_awready = rst_core_n;
  assign m_axi_wready = rst_core_n;
  assign m_axi_arready = rst_core_n;
  assign m_axi_rresp = 2'b00;
  assign m_axi_bresp = 2'b00;

  // register port on clk_reg
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int unsigned waited;
    @(negedge clk_core);
    while (!(synced && since_sync % 4 == 3)) @(negedge clk_core);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (reg_edge && reg_ack === 1'b1) break;
      waited++;
      if (waited > 400) begin
        $display("ERROR fourstate: no reg_ack for %s of %h", write ? "write" : "read", address);
        failures++;
        break;
      end
    end
    read_data = reg_rdata;
    @(negedge clk_core);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
    $display("fourstate: wrote %h to %h", data, address);
  endtask

  // link 0 device: take every transmit word, send receive packets on clk_port
  logic [31:0] tx_words [$];
  logic [3:0]  tx_types [$];

  always @(posedge clk_core) begin
    if (port_edge && tx_valid[0] === 1'b1 && tx_ready[0]) begin
      if (tx_sop[0] === 1'b1) tx_words.delete();
      tx_words.push_back(tx_data[0]);
      if (tx_eop[0] === 1'b1) begin
        logic [31:0] first;
        first = tx_words[0];
        tx_types.push_back(first[31:28]);
        $display("fourstate: link0 sent packet type %0d, stream %0d, %0d words", first[31:28], first[15:0],
                 tx_words.size());
      end
    end
  end

  task automatic send_transaction(input logic [3:0] kind, input logic [4:0] sequence_number,
                                  input logic [4:0] packets);
    logic [31:0] words [0:2];
    words[0] = {kind, 4'd1, 1'b0, 7'd0, 16'd1};
    words[1] = {21'd0, 1'b0, packets, sequence_number};
    words[2] = 32'd0;
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_core);
      while (!(synced && since_sync % 2 == 1)) @(negedge clk_core);
      rx_valid[0] = 1'b1;
      rx_data[0] = words[i];
      rx_sop[0] = (i == 0);
      rx_eop[0] = (i == 2);
      do @(posedge clk_core); while (!(port_edge && rx_ready[0] === 1'b1));
    end
    @(negedge clk_core);
    rx_valid[0] = 1'b0;
    rx_sop[0] = 1'b0;
    rx_eop[0] = 1'b0;
    rx_data[0] = 32'd0;
  endtask

  task automatic wait_packet(input logic [3:0] kind, input string name);
    int unsigned waited;
    waited = 0;
    forever begin
      while (tx_types.size() > 0) begin
        if (tx_types.pop_front() == kind) begin
          $display("fourstate: %s seen", name);
          return;
        end
      end
      @(negedge clk_core);
      waited++;
      if (waited > 1500) begin
        $display("ERROR fourstate: no %s on link 0", name);
        failures++;
        return;
      end
    end
  endtask

  // every control output must be 0 or 1 in every core cycle after the resets are released

  task automatic check_known(input string name, input logic [31:0] value, input int width = 1);
    string bits;
    if ((^value) === 1'bx) begin
      unknown_count++;
      bits = $sformatf("%b", value);
      if (unknown_count <= 10)
        $display("ERROR fourstate: %s is %s at %0.3f ns, core cycle %0d after release", name,
                 bits.substr(32 - width, 31), $realtime, checked_cycles);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      check_known("m_axi_awvalid", m_axi_awvalid);
      check_known("m_axi_wvalid", m_axi_wvalid);
      check_known("m_axi_bready", m_axi_bready);
      check_known("m_axi_arvalid", m_axi_arvalid);
      check_known("m_axi_rready", m_axi_rready);
      if (m_axi_wvalid === 1'b1) check_known("m_axi_wlast", m_axi_wlast);
      for (int n = 0; n < 4; n++) begin
        check_known($sformatf("link%0d_tx_valid", n), tx_valid[n]);
        check_known($sformatf("link%0d_rx_ready", n), rx_ready[n]);
        if (tx_valid[n] === 1'b1) begin
          check_known($sformatf("link%0d_tx_sop", n), tx_sop[n]);
          check_known($sformatf("link%0d_tx_eop", n), tx_eop[n]);
          check_known($sformatf("link%0d_tx_empty", n), tx_empty[n], 2);
        end
      end
      check_known("reg_ack", reg_ack);
      if (reg_ack === 1'b1) check_known("reg_error", reg_error);
      check_known("reg_irq", reg_irq);
      check_known("clk_port_phase", clk_port_phase);
      check_known("clk_reg_phase", clk_reg_phase);
      check_known("scan_out", scan_out, 16);
      if (unknown_count >= 10) begin
        $display("ERROR fourstate: stopped after %0d unknown control outputs", unknown_count);
        $display("FOURSTATE FAIL");
        $finish;
      end
    end
  end

  // run
  initial begin
    logic [31:0] data;
    failures = 0;
    unknown_count = 0;
    checking = 1'b0;
    checked_cycles = 0;
    synced = 1'b0;
    since_sync = 0;
    core_edges = 0;
    read_count = 0;
    write_count = 0;
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    rst_reg_n = 1'b0;
    divider_sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rlast = 1'b0;
    m_axi_bid = '0;
    tx_ready = 4'hF;
    rx_valid = '0;
    rx_data = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_empty = '0;
    rx_error = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    $display("fourstate: clk_core %0.3f ns, resets low", PERIOD_NS);

    // load the dividers during reset, then release all three resets
    repeat (4) @(negedge clk_core);
    divider_sync = 1'b1;
    @(negedge clk_core);
    divider_sync = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: resets released at %0.3f ns", $realtime);

    // configure one OUT endpoint on link 0 and ring its doorbell
    register_access(1'b0, 16'h0000, 32'd0, data);
    $display("fourstate: ID reads %h", data);
    write_register(16'h0010, EVENTS[31:0]);
    write_register(16'h0014, 32'(EVENTS[47:32]));
    write_register(16'h0018, 32'd16);
    write_register(16'h1004, ARRAY[31:0]);
    write_register(16'h1008, 32'(ARRAY[47:32]));
    write_register(16'h1000, 32'h0001_0001);
    write_register(16'h0028, 32'd1);
    write_register(16'h0004, 32'd1);
    write_register(16'h0800, 32'h0001_0000);

    // select the stream, take its DP, acknowledge it and see the END
    wait_packet(PRIME, "PRIME");
    send_transaction(ERDY, 5'd0, 5'd1);
    wait_packet(DP, "DP");
    send_transaction(ACK, 5'd1, 5'd1);
    wait_packet(END, "END");
    repeat (100) @(negedge clk_core);

    // verdict
    $display("fourstate: %0d core cycles checked, %0d reads, %0d writes, reg_irq %b", checked_cycles, read_count,
             write_count, reg_irq);
    if (unknown_count != 0) $display("ERROR fourstate: %0d unknown control outputs", unknown_count);
    if (write_count == 0) begin
      $display("ERROR fourstate: no event was written");
      failures++;
    end
    if (unknown_count == 0 && failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * CYCLES);
    $display("ERROR fourstate: watchdog after %0d core cycles", CYCLES);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
