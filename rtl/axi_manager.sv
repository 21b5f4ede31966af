// Fabric manager

module axi_manager (
    input  logic                clk,
    input  logic                reset,
    input  logic                pin_reset,

    // read and write requests from the control part
    input  logic                ar_valid,
    output logic                ar_ready,
    input  logic [3:0]          ar_id,
    input  logic [47:0]         ar_addr,
    input  logic [7:0]          ar_len,
    input  logic                aw_valid,
    output logic                aw_ready,
    input  logic [3:0]          aw_id,
    input  logic [47:0]         aw_addr,
    input  logic [7:0]          aw_len,

    // control data and responses
    input  logic                cw_valid,
    output logic                cw_ready,
    input  logic [127:0]        cw_data,
    input  logic [15:0]         cw_strb,
    input  logic                cw_last,
    output logic                cw_context,
    output logic                cr_valid,
    output logic [3:0]          cr_id,
    output logic [127:0]        cr_data,
    output logic [1:0]          cr_resp,
    output logic                cr_last,
    output logic                b_valid,
    output logic [3:0]          b_id,
    output logic [1:0]          b_resp,
    output logic                r_error,

    // port engines
    output logic [3:0]          port_r_valid,
    output logic [3:0][127:0]   port_r_data,
    output logic [3:0]          port_r_last,
    input  logic [3:0]          port_w_valid,
    output logic [3:0]          port_w_ready,
    input  logic [3:0][127:0]   port_w_data,
    input  logic [3:0][15:0]    port_w_strb,
    input  logic [3:0]          port_w_last,

    // AXI4 manager
    output logic                m_axi_awvalid,
    input  logic                m_axi_awready,
    output logic [3:0]          m_axi_awid,
    output logic [47:0]         m_axi_awaddr,
    output logic [7:0]          m_axi_awlen,
    output logic [2:0]          m_axi_awsize,
    output logic [1:0]          m_axi_awburst,
    output logic [3:0]          m_axi_awcache,
    output logic [2:0]          m_axi_awprot,
    output logic                m_axi_wvalid,
    input  logic                m_axi_wready,
    output logic [127:0]        m_axi_wdata,
    output logic [15:0]         m_axi_wstrb,
    output logic                m_axi_wlast,
    input  logic                m_axi_bvalid,
    output logic                m_axi_bready,
    input  logic [3:0]          m_axi_bid,
    input  logic [1:0]          m_axi_bresp,
    output logic                m_axi_arvalid,
    input  logic                m_axi_arready,
    output logic [3:0]          m_axi_arid,
    output logic [47:0]         m_axi_araddr,
    output logic [7:0]          m_axi_arlen,
    output logic [2:0]          m_axi_arsize,
    output logic [1:0]          m_axi_arburst,
    output logic [3:0]          m_axi_arcache,
    output logic [2:0]          m_axi_arprot,
    input  logic                m_axi_rvalid,
    output logic                m_axi_rready,
    input  logic [3:0]          m_axi_rid,
    input  logic [127:0]        m_axi_rdata,
    input  logic [1:0]          m_axi_rresp,
    input  logic                m_axi_rlast
);

    localparam int ORDER_DEPTH = 8;

    logic           ar_slice_valid;
    logic           aw_slice_valid;
    logic           aw_slice_ready;
    logic           order_full;
    logic           order_not_empty;
    logic [2:0]     order_head;
    logic           order_pop;

    logic           w_select_valid;
    logic [127:0]   w_select_data;
    logic [15:0]    w_select_strb;
    logic           w_select_last;
    logic           w_slice_ready;
    logic           w_slice_valid;
    logic           w_move;

    logic           r_pin_valid;
    logic [3:0]     r_pin_id;
    logic [127:0]   r_pin_data;
    logic [1:0]     r_pin_resp;
    logic           r_pin_last;
    logic           r_pin_control;

    // fixed burst attributes
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'd1;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot = 3'b000;
    assign m_axi_awsize = 3'd4;
    assign m_axi_awburst = 2'd1;
    assign m_axi_awcache = 4'b0011;
    assign m_axi_awprot = 3'b000;

    // AR slice
    two_entry_skid #(
        .WIDTH (60)
    ) ar_slice (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (ar_valid),
        .in_ready  (ar_ready),
        .in_data   ({ar_id, ar_addr, ar_len}),
        .out_valid (ar_slice_valid),
        .out_ready (m_axi_arready),
        .out_data  ({m_axi_arid, m_axi_araddr, m_axi_arlen})
    );

    assign m_axi_arvalid = ar_slice_valid & ~pin_reset;

    // AW slice, recording the write order
    assign aw_ready = aw_slice_ready & ~order_full;

    two_entry_skid #(
        .WIDTH (60)
    ) aw_slice (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (aw_valid & ~order_full),
        .in_ready  (aw_slice_ready),
        .in_data   ({aw_id, aw_addr, aw_len}),
        .out_valid (aw_slice_valid),
        .out_ready (m_axi_awready),
        .out_data  ({m_axi_awid, m_axi_awaddr, m_axi_awlen})
    );

    assign m_axi_awvalid = aw_slice_valid & ~pin_reset;

    sync_fifo #(
        .WIDTH (3),
        .DEPTH (ORDER_DEPTH)
    ) write_order (
        .clk       (clk),
        .reset     (reset),
        .push      (aw_valid & aw_ready),
        .push_data (aw_id[2:0]),
        .full      (order_full),
        .pop       (order_pop),
        .not_empty (order_not_empty),
        .head      (order_head)
    );

    // name the control source at the head, since IDs 4 and 5 share cw
    assign cw_context = order_head[0];

    // take W beats in AW order
    always_comb begin
        w_select_valid = 1'b0;
        w_select_data = cw_data;
        w_select_strb = cw_strb;
        w_select_last = cw_last;
        port_w_ready = '0;
        cw_ready = 1'b0;
        if (order_not_empty) begin
            if (order_head[2]) begin
                w_select_valid = cw_valid;
                cw_ready = w_slice_ready;
            end else begin
                w_select_valid = port_w_valid[order_head[1:0]];
                w_select_data = port_w_data[order_head[1:0]];
                w_select_strb = port_w_strb[order_head[1:0]];
                w_select_last = port_w_last[order_head[1:0]];
                port_w_ready[order_head[1:0]] = w_slice_ready;
            end
        end
    end

    assign w_move = w_select_valid & w_slice_ready;
    assign order_pop = w_move & w_select_last;

    // W slice; its ready to the ports comes from a flop, so m_axi_wready
    // stays away from the port buffers
    two_entry_skid #(
        .WIDTH (145)
    ) w_slice (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (w_select_valid),
        .in_ready  (w_slice_ready),
        .in_data   ({w_select_last, w_select_strb, w_select_data}),
        .out_valid (w_slice_valid),
        .out_ready (m_axi_wready),
        .out_data  ({m_axi_wlast, m_axi_wstrb, m_axi_wdata})
    );

    assign m_axi_wvalid = w_slice_valid & ~pin_reset;

    // B: always taken
    assign m_axi_bready = ~pin_reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= m_axi_bvalid;
        end
    end

    always_ff @(posedge clk) begin
        if (m_axi_bvalid) begin
            b_id <= m_axi_bid;
            b_resp <= m_axi_bresp;
        end
    end

    // R: always taken, flopped at the pins
    assign m_axi_rready = ~pin_reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            r_pin_valid <= 1'b0;
        end else begin
            r_pin_valid <= m_axi_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        if (m_axi_rvalid) begin
            r_pin_id <= m_axi_rid;
            r_pin_data <= m_axi_rdata;
            r_pin_resp <= m_axi_rresp;
            r_pin_last <= m_axi_rlast;
        end
    end

    // fan R out to the port engines and the control part
    assign r_pin_control = (r_pin_id == 4'd4) | (r_pin_id == 4'd5);

    always_ff @(posedge clk) begin
        if (reset) begin
            port_r_valid <= '0;
            cr_valid <= 1'b0;
            r_error <= 1'b0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                port_r_valid[i] <= r_pin_valid & (r_pin_id == 4'(i));
            end
            cr_valid <= r_pin_valid & r_pin_control;
            r_error <= r_pin_valid & (r_pin_resp != 2'b00);
        end
    end

    // share one data register between the port engines and the control part
    // Every reader takes the data only with its own valid.
    always_ff @(posedge clk) begin
        if (r_pin_valid) begin
            cr_id <= r_pin_id;
            cr_data <= r_pin_data;
            cr_resp <= r_pin_resp;
            cr_last <= r_pin_last;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_port_r
        assign port_r_data[i] = cr_data;
        assign port_r_last[i] = cr_last;
    end

endmodule
