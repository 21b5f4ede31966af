// Stream engine top

module stream_engine #(
    parameter int STAGING_DEPTH = 3
) (
    // clocks, resets and phase
    input  logic          clk_core,
    input  logic          rst_core_n,
    input  logic          rst_port_n,
    input  logic          rst_reg_n,
    input  logic          divider_sync,
    output logic          clk_port_phase,
    output logic          clk_reg_phase,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out,

    // fabric
    output logic          m_axi_awvalid,
    input  logic          m_axi_awready,
    output logic [3:0]    m_axi_awid,
    output logic [47:0]   m_axi_awaddr,
    output logic [7:0]    m_axi_awlen,
    output logic [2:0]    m_axi_awsize,
    output logic [1:0]    m_axi_awburst,
    output logic [3:0]    m_axi_awcache,
    output logic [2:0]    m_axi_awprot,
    output logic          m_axi_wvalid,
    input  logic          m_axi_wready,
    output logic [127:0]  m_axi_wdata,
    output logic [15:0]   m_axi_wstrb,
    output logic          m_axi_wlast,
    input  logic          m_axi_bvalid,
    output logic          m_axi_bready,
    input  logic [3:0]    m_axi_bid,
    input  logic [1:0]    m_axi_bresp,
    output logic          m_axi_arvalid,
    input  logic          m_axi_arready,
    output logic [3:0]    m_axi_arid,
    output logic [47:0]   m_axi_araddr,
    output logic [7:0]    m_axi_arlen,
    output logic [2:0]    m_axi_arsize,
    output logic [1:0]    m_axi_arburst,
    output logic [3:0]    m_axi_arcache,
    output logic [2:0]    m_axi_arprot,
    input  logic          m_axi_rvalid,
    output logic          m_axi_rready,
    input  logic [3:0]    m_axi_rid,
    input  logic [127:0]  m_axi_rdata,
    input  logic [1:0]    m_axi_rresp,
    input  logic          m_axi_rlast,

    // link 0
    output logic          link0_tx_valid,
    input  logic          link0_tx_ready,
    output logic [31:0]   link0_tx_data,
    output logic          link0_tx_sop,
    output logic          link0_tx_eop,
    output logic [1:0]    link0_tx_empty,
    input  logic          link0_rx_valid,
    output logic          link0_rx_ready,
    input  logic [31:0]   link0_rx_data,
    input  logic          link0_rx_sop,
    input  logic          link0_rx_eop,
    input  logic [1:0]    link0_rx_empty,
    input  logic          link0_rx_error,

    // link 1
    output logic          link1_tx_valid,
    input  logic          link1_tx_ready,
    output logic [31:0]   link1_tx_data,
    output logic          link1_tx_sop,
    output logic          link1_tx_eop,
    output logic [1:0]    link1_tx_empty,
    input  logic          link1_rx_valid,
    output logic          link1_rx_ready,
    input  logic [31:0]   link1_rx_data,
    input  logic          link1_rx_sop,
    input  logic          link1_rx_eop,
    input  logic [1:0]    link1_rx_empty,
    input  logic          link1_rx_error,

    // link 2
    output logic          link2_tx_valid,
    input  logic          link2_tx_ready,
    output logic [31:0]   link2_tx_data,
    output logic          link2_tx_sop,
    output logic          link2_tx_eop,
    output logic [1:0]    link2_tx_empty,
    input  logic          link2_rx_valid,
    output logic          link2_rx_ready,
    input  logic [31:0]   link2_rx_data,
    input  logic          link2_rx_sop,
    input  logic          link2_rx_eop,
    input  logic [1:0]    link2_rx_empty,
    input  logic          link2_rx_error,

    // link 3
    output logic          link3_tx_valid,
    input  logic          link3_tx_ready,
    output logic [31:0]   link3_tx_data,
    output logic          link3_tx_sop,
    output logic          link3_tx_eop,
    output logic [1:0]    link3_tx_empty,
    input  logic          link3_rx_valid,
    output logic          link3_rx_ready,
    input  logic [31:0]   link3_rx_data,
    input  logic          link3_rx_sop,
    input  logic          link3_rx_eop,
    input  logic [1:0]    link3_rx_empty,
    input  logic          link3_rx_error,

    // registers
    input  logic          reg_req,
    input  logic          reg_write,
    input  logic [15:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,
    output logic          reg_error,
    output logic          reg_irq
);

    logic                clk_core_root;
    logic                clk_port_root;
    logic                clk_reg_root;
    logic                fabric_gate;
    logic                port_gate;
    logic                reg_gate;
    logic                core_reset;
    logic                port_reset;
    logic [13:0]         port_reset_core;
    logic                reg_reset;
    logic                port_abort_busy;
    logic                port_crossing_enable;
    logic                reg_crossing_enable;

    logic [3:0]          tx_cmd_valid;
    logic [3:0]          tx_cmd_ready;
    logic [3:0][95:0]    tx_cmd_header;
    logic [3:0]          tx_cmd_data;
    logic [3:0]          tx_cmd_slot;
    logic [3:0]          tx_fill_valid;
    logic [3:0]          tx_fill_ready;
    logic [3:0]          tx_fill_slot;
    logic [3:0][3:0]     tx_fill_offset;
    logic [3:0][10:0]    tx_fill_length;
    logic [3:0]          tx_flush;
    logic [3:0]          tx_withdraw;
    logic [3:0][3:0]     tx_withdraw_ep;
    logic [3:0][15:0]    tx_withdraw_stream;
    logic [3:0]          tx_withdraw_any;
    logic [3:0]          rx_release_valid;
    logic [3:0]          rx_release_slot;
    logic [3:0]          rx_write_valid;
    logic [3:0]          rx_write_ready;
    logic [3:0]          rx_write_slot;
    logic [3:0][9:0]     rx_write_offset;
    logic [3:0][8:0]     rx_write_length;
    logic [3:0][3:0]     rx_write_align;
    logic [3:0]          rx_packet_valid;
    logic [3:0]          rx_packet_ready;
    logic [3:0][95:0]    rx_packet_header;
    logic [3:0]          rx_packet_stored;
    logic [3:0]          rx_packet_slot;
    logic [3:0]          rx_packet_error;
    logic [3:0][1:0]     rx_free_slots;
    logic [3:0]          tx_filled;
    logic [3:0]          tx_sent;
    logic [3:0]          tx_sent_slot;
    logic [3:0]          fabric_done;

    logic                ar_valid;
    logic                ar_ready;
    logic [3:0]          ar_id;
    logic [47:0]         ar_addr;
    logic [7:0]          ar_len;
    logic                aw_valid;
    logic                aw_ready;
    logic [3:0]          aw_id;
    logic [47:0]         aw_addr;
    logic [7:0]          aw_len;
    logic                cw_valid;
    logic                cw_ready;
    logic [127:0]        cw_data;
    logic [15:0]         cw_strb;
    logic                cw_last;
    logic                cw_context;
    logic                cr_valid;
    logic [3:0]          cr_id;
    logic [127:0]        cr_data;
    logic [1:0]          cr_resp;
    logic                cr_last;
    logic                b_valid;
    logic [3:0]          b_id;
    logic [1:0]          b_resp;
    logic                r_error;

    logic [3:0]          r_valid;
    logic [3:0][127:0]   r_data;
    logic [3:0]          r_last;
    logic [3:0]          w_valid;
    logic [3:0]          w_ready;
    logic [3:0][127:0]   w_data;
    logic [3:0][15:0]    w_strb;
    logic [3:0]          w_last;

    logic [3:0]          link_tx_valid;
    logic [3:0]          link_tx_ready;
    logic [3:0][31:0]    link_tx_data;
    logic [3:0]          link_tx_sop;
    logic [3:0]          link_tx_eop;
    logic [3:0][1:0]     link_tx_empty;
    logic [3:0]          link_rx_valid;
    logic [3:0]          link_rx_ready;
    logic [3:0][31:0]    link_rx_data;
    logic [3:0]          link_rx_sop;
    logic [3:0]          link_rx_eop;
    logic [3:0][1:0]     link_rx_empty;
    logic [3:0]          link_rx_error;

    logic                unused_scan;

    // scan chains are stitched after placement
    assign scan_out = '0;
    assign unused_scan = scan_en ^ (^scan_in);

    // clocks and resets
    clock_reset clocks (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .rst_port_n           (rst_port_n),
        .rst_reg_n            (rst_reg_n),
        .divider_sync         (divider_sync),
        .test_mode            (test_mode),
        .port_abort_busy      (port_abort_busy),
        .clk_core_root        (clk_core_root),
        .clk_port_root        (clk_port_root),
        .clk_reg_root         (clk_reg_root),
        .fabric_gate          (fabric_gate),
        .port_gate            (port_gate),
        .reg_gate             (reg_gate),
        .core_reset           (core_reset),
        .port_reset           (port_reset),
        .port_reset_core      (port_reset_core),
        .reg_reset            (reg_reset),
        .clk_port_phase       (clk_port_phase),
        .clk_reg_phase        (clk_reg_phase),
        .port_crossing_enable (port_crossing_enable),
        .reg_crossing_enable  (reg_crossing_enable)
    );

    // control part
    stream_control control (
        .clk_core         (clk_core_root),
        .clk_reg          (clk_reg_root),
        .core_reset       (core_reset),
        .port_reset_core  (port_reset_core[9:0]),
        .reg_reset        (reg_reset),
        .reg_gate         (reg_gate),
        .reg_crossing_enable (reg_crossing_enable),
        .port_abort_busy  (port_abort_busy),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .reg_irq          (reg_irq),
        .tx_cmd_valid     (tx_cmd_valid),
        .tx_cmd_ready     (tx_cmd_ready),
        .tx_cmd_header    (tx_cmd_header),
        .tx_cmd_data      (tx_cmd_data),
        .tx_cmd_slot      (tx_cmd_slot),
        .tx_fill_valid    (tx_fill_valid),
        .tx_fill_ready    (tx_fill_ready),
        .tx_fill_slot     (tx_fill_slot),
        .tx_fill_offset   (tx_fill_offset),
        .tx_fill_length   (tx_fill_length),
        .tx_flush         (tx_flush),
        .tx_withdraw      (tx_withdraw),
        .tx_withdraw_ep   (tx_withdraw_ep),
        .tx_withdraw_stream (tx_withdraw_stream),
        .tx_withdraw_any  (tx_withdraw_any),
        .rx_release_valid (rx_release_valid),
        .rx_release_slot  (rx_release_slot),
        .rx_write_valid   (rx_write_valid),
        .rx_write_ready   (rx_write_ready),
        .rx_write_slot    (rx_write_slot),
        .rx_write_offset  (rx_write_offset),
        .rx_write_length  (rx_write_length),
        .rx_write_align   (rx_write_align),
        .rx_packet_valid  (rx_packet_valid),
        .rx_packet_ready  (rx_packet_ready),
        .rx_packet_header (rx_packet_header),
        .rx_packet_stored (rx_packet_stored),
        .rx_packet_slot   (rx_packet_slot),
        .rx_packet_error  (rx_packet_error),
        .rx_free_slots    (rx_free_slots),
        .tx_filled        (tx_filled),
        .tx_sent          (tx_sent),
        .tx_sent_slot     (tx_sent_slot),
        .fabric_done      (fabric_done),
        .ar_valid         (ar_valid),
        .ar_ready         (ar_ready),
        .ar_id            (ar_id),
        .ar_addr          (ar_addr),
        .ar_len           (ar_len),
        .aw_valid         (aw_valid),
        .aw_ready         (aw_ready),
        .aw_id            (aw_id),
        .aw_addr          (aw_addr),
        .aw_len           (aw_len),
        .cw_valid         (cw_valid),
        .cw_ready         (cw_ready),
        .cw_data          (cw_data),
        .cw_strb          (cw_strb),
        .cw_last          (cw_last),
        .cw_context       (cw_context),
        .cr_valid         (cr_valid),
        .cr_id            (cr_id),
        .cr_data          (cr_data),
        .cr_resp          (cr_resp),
        .cr_last          (cr_last),
        .b_valid          (b_valid),
        .b_id             (b_id),
        .b_resp           (b_resp),
        .r_error          (r_error)
    );

    // one port engine per link
    for (genvar n = 0; n < 4; n++) begin : g_link
        port_engine #(
            .STAGING_DEPTH (STAGING_DEPTH)
        ) engine (
            .clk_core             (clk_core_root),
            .clk_port             (clk_port_root),
            .core_reset           (core_reset),
            .port_reset           (port_reset),
            .port_gate            (port_gate),
            .port_reset_core      (port_reset_core[10 + n]),
            .port_crossing_enable (port_crossing_enable),
            .tx_cmd_valid         (tx_cmd_valid[n]),
            .tx_cmd_ready         (tx_cmd_ready[n]),
            .tx_cmd_header        (tx_cmd_header[n]),
            .tx_cmd_data          (tx_cmd_data[n]),
            .tx_cmd_slot          (tx_cmd_slot[n]),
            .tx_fill_valid        (tx_fill_valid[n]),
            .tx_fill_ready        (tx_fill_ready[n]),
            .tx_fill_slot         (tx_fill_slot[n]),
            .tx_fill_offset       (tx_fill_offset[n]),
            .tx_fill_length       (tx_fill_length[n]),
            .tx_flush             (tx_flush[n]),
            .tx_withdraw          (tx_withdraw[n]),
            .tx_withdraw_ep       (tx_withdraw_ep[n]),
            .tx_withdraw_stream   (tx_withdraw_stream[n]),
            .tx_withdraw_any      (tx_withdraw_any[n]),
            .rx_release_valid     (rx_release_valid[n]),
            .rx_release_slot      (rx_release_slot[n]),
            .rx_write_valid       (rx_write_valid[n]),
            .rx_write_ready       (rx_write_ready[n]),
            .rx_write_slot        (rx_write_slot[n]),
            .rx_write_offset      (rx_write_offset[n]),
            .rx_write_length      (rx_write_length[n]),
            .rx_write_align       (rx_write_align[n]),
            .rx_packet_valid      (rx_packet_valid[n]),
            .rx_packet_ready      (rx_packet_ready[n]),
            .rx_packet_header     (rx_packet_header[n]),
            .rx_packet_stored     (rx_packet_stored[n]),
            .rx_packet_slot       (rx_packet_slot[n]),
            .rx_packet_error      (rx_packet_error[n]),
            .rx_free_slots        (rx_free_slots[n]),
            .tx_filled            (tx_filled[n]),
            .tx_sent              (tx_sent[n]),
            .tx_sent_slot         (tx_sent_slot[n]),
            .fabric_done          (fabric_done[n]),
            .r_valid              (r_valid[n]),
            .r_data               (r_data[n]),
            .r_last               (r_last[n]),
            .w_valid              (w_valid[n]),
            .w_ready              (w_ready[n]),
            .w_data               (w_data[n]),
            .w_strb               (w_strb[n]),
            .w_last               (w_last[n]),
            .tx_valid             (link_tx_valid[n]),
            .tx_ready             (link_tx_ready[n]),
            .tx_data              (link_tx_data[n]),
            .tx_sop               (link_tx_sop[n]),
            .tx_eop               (link_tx_eop[n]),
            .tx_empty             (link_tx_empty[n]),
            .rx_valid             (link_rx_valid[n]),
            .rx_ready             (link_rx_ready[n]),
            .rx_data              (link_rx_data[n]),
            .rx_sop               (link_rx_sop[n]),
            .rx_eop               (link_rx_eop[n]),
            .rx_empty             (link_rx_empty[n]),
            .rx_error             (link_rx_error[n])
        );
    end

    // fabric manager
    axi_manager fabric (
        .clk           (clk_core_root),
        .reset         (core_reset),
        .pin_reset     (fabric_gate),
        .ar_valid      (ar_valid),
        .ar_ready      (ar_ready),
        .ar_id         (ar_id),
        .ar_addr       (ar_addr),
        .ar_len        (ar_len),
        .aw_valid      (aw_valid),
        .aw_ready      (aw_ready),
        .aw_id         (aw_id),
        .aw_addr       (aw_addr),
        .aw_len        (aw_len),
        .cw_valid      (cw_valid),
        .cw_ready      (cw_ready),
        .cw_data       (cw_data),
        .cw_strb       (cw_strb),
        .cw_last       (cw_last),
        .cw_context    (cw_context),
        .cr_valid      (cr_valid),
        .cr_id         (cr_id),
        .cr_data       (cr_data),
        .cr_resp       (cr_resp),
        .cr_last       (cr_last),
        .b_valid       (b_valid),
        .b_id          (b_id),
        .b_resp        (b_resp),
        .r_error       (r_error),
        .port_r_valid  (r_valid),
        .port_r_data   (r_data),
        .port_r_last   (r_last),
        .port_w_valid  (w_valid),
        .port_w_ready  (w_ready),
        .port_w_data   (w_data),
        .port_w_strb   (w_strb),
        .port_w_last   (w_last),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_awcache (m_axi_awcache),
        .m_axi_awprot  (m_axi_awprot),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast)
    );

    // link pins
    assign link0_tx_valid = link_tx_valid[0];
    assign link1_tx_valid = link_tx_valid[1];
    assign link2_tx_valid = link_tx_valid[2];
    assign link3_tx_valid = link_tx_valid[3];

    assign link0_tx_data = link_tx_data[0];
    assign link1_tx_data = link_tx_data[1];
    assign link2_tx_data = link_tx_data[2];
    assign link3_tx_data = link_tx_data[3];

    assign link0_tx_sop = link_tx_sop[0];
    assign link1_tx_sop = link_tx_sop[1];
    assign link2_tx_sop = link_tx_sop[2];
    assign link3_tx_sop = link_tx_sop[3];

    assign link0_tx_eop = link_tx_eop[0];
    assign link1_tx_eop = link_tx_eop[1];
    assign link2_tx_eop = link_tx_eop[2];
    assign link3_tx_eop = link_tx_eop[3];

    assign link0_tx_empty = link_tx_empty[0];
    assign link1_tx_empty = link_tx_empty[1];
    assign link2_tx_empty = link_tx_empty[2];
    assign link3_tx_empty = link_tx_empty[3];

    assign link0_rx_ready = link_rx_ready[0];
    assign link1_rx_ready = link_rx_ready[1];
    assign link2_rx_ready = link_rx_ready[2];
    assign link3_rx_ready = link_rx_ready[3];

    assign link_tx_ready[0] = link0_tx_ready;
    assign link_tx_ready[1] = link1_tx_ready;
    assign link_tx_ready[2] = link2_tx_ready;
    assign link_tx_ready[3] = link3_tx_ready;

    assign link_rx_valid[0] = link0_rx_valid;
    assign link_rx_valid[1] = link1_rx_valid;
    assign link_rx_valid[2] = link2_rx_valid;
    assign link_rx_valid[3] = link3_rx_valid;

    assign link_rx_data[0] = link0_rx_data;
    assign link_rx_data[1] = link1_rx_data;
    assign link_rx_data[2] = link2_rx_data;
    assign link_rx_data[3] = link3_rx_data;

    assign link_rx_sop[0] = link0_rx_sop;
    assign link_rx_sop[1] = link1_rx_sop;
    assign link_rx_sop[2] = link2_rx_sop;
    assign link_rx_sop[3] = link3_rx_sop;

    assign link_rx_eop[0] = link0_rx_eop;
    assign link_rx_eop[1] = link1_rx_eop;
    assign link_rx_eop[2] = link2_rx_eop;
    assign link_rx_eop[3] = link3_rx_eop;

    assign link_rx_empty[0] = link0_rx_empty;
    assign link_rx_empty[1] = link1_rx_empty;
    assign link_rx_empty[2] = link2_rx_empty;
    assign link_rx_empty[3] = link3_rx_empty;

    assign link_rx_error[0] = link0_rx_error;
    assign link_rx_error[1] = link1_rx_error;
    assign link_rx_error[2] = link2_rx_error;
    assign link_rx_error[3] = link3_rx_error;

endmodule
