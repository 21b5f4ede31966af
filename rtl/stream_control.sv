// Stream engine control part

module stream_control (
    input  logic                clk_core,
    input  logic                clk_reg,
    input  logic                core_reset,
    input  logic [9:0]          port_reset_core,
    input  logic                reg_reset,
    input  logic                reg_gate,
    input  logic                reg_crossing_enable,
    output logic                port_abort_busy,

    // register port, clk_reg
    input  logic                reg_req,
    input  logic                reg_write,
    input  logic [15:0]         reg_addr,
    input  logic [31:0]         reg_wdata,
    output logic                reg_ack,
    output logic [31:0]         reg_rdata,
    output logic                reg_error,
    output logic                reg_irq,

    // to the port engines
    output logic [3:0]          tx_cmd_valid,
    input  logic [3:0]          tx_cmd_ready,
    output logic [3:0][95:0]    tx_cmd_header,
    output logic [3:0]          tx_cmd_data,
    output logic [3:0]          tx_cmd_slot,
    output logic [3:0]          tx_fill_valid,
    input  logic [3:0]          tx_fill_ready,
    output logic [3:0]          tx_fill_slot,
    output logic [3:0][3:0]     tx_fill_offset,
    output logic [3:0][10:0]    tx_fill_length,
    output logic [3:0]          tx_flush,
    output logic [3:0]          tx_withdraw,
    output logic [3:0][3:0]     tx_withdraw_ep,
    output logic [3:0][15:0]    tx_withdraw_stream,
    output logic [3:0]          tx_withdraw_any,
    output logic [3:0]          rx_release_valid,
    output logic [3:0]          rx_release_slot,
    output logic [3:0]          rx_write_valid,
    input  logic [3:0]          rx_write_ready,
    output logic [3:0]          rx_write_slot,
    output logic [3:0][9:0]     rx_write_offset,
    output logic [3:0][8:0]     rx_write_length,
    output logic [3:0][3:0]     rx_write_align,

    // from the port engines
    input  logic [3:0]          rx_packet_valid,
    output logic [3:0]          rx_packet_ready,
    input  logic [3:0][95:0]    rx_packet_header,
    input  logic [3:0]          rx_packet_stored,
    input  logic [3:0]          rx_packet_slot,
    input  logic [3:0]          rx_packet_error,
    input  logic [3:0][1:0]     rx_free_slots,
    input  logic [3:0]          tx_filled,
    input  logic [3:0]          tx_sent,
    input  logic [3:0]          tx_sent_slot,
    input  logic [3:0]          fabric_done,

    // fabric manager
    output logic                ar_valid,
    input  logic                ar_ready,
    output logic [3:0]          ar_id,
    output logic [47:0]         ar_addr,
    output logic [7:0]          ar_len,
    output logic                aw_valid,
    input  logic                aw_ready,
    output logic [3:0]          aw_id,
    output logic [47:0]         aw_addr,
    output logic [7:0]          aw_len,
    output logic                cw_valid,
    input  logic                cw_ready,
    output logic [127:0]        cw_data,
    output logic [15:0]         cw_strb,
    output logic                cw_last,
    input  logic                cw_context,
    input  logic                cr_valid,
    input  logic [3:0]          cr_id,
    input  logic [127:0]        cr_data,
    input  logic [1:0]          cr_resp,
    input  logic                cr_last,
    input  logic                b_valid,
    input  logic [3:0]          b_id,
    input  logic [1:0]          b_resp,
    input  logic                r_error
);

    localparam logic [1:0] STATUS_HIT = 2'd0;

    // configuration
    logic                   run;
    logic [47:4]            event_base;
    logic [12:0]            event_size;
    logic [12:0]            event_dequeue;
    logic [63:0]            ar_table;
    logic [63:0]            aw_table;
    logic [31:0]            ep_enable;
    logic [31:0]            ep_dir_in;
    logic [31:0][1:0]       ep_link;
    logic [31:0][3:0]       ep_max_pstreams;
    logic [31:0][3:0]       ep_device_ep;
    logic [4:0]             fill_endpoint;
    logic [47:4]            array_entry;
    logic                   array_for_fill;
    logic [4:0]             state_endpoint;
    logic [17:0]            state_value;

    // doorbells and interrupts
    logic                   doorbell_valid;
    logic                   doorbell_ready;
    logic [4:0]             doorbell_endpoint;
    logic [15:0]            doorbell_stream;
    logic                   irq_event;
    logic                   irq_fabric;
    logic [12:0]            event_enqueue;
    logic                   event_cycle;
    logic                   event_ring_full;
    logic                   events_busy;
    logic                   units_busy;

    // context resolver
    logic                   init_done;
    logic                   lookup_valid;
    logic                   lookup_ready;
    logic [20:0]            lookup_key;
    logic [3:0]             lookup_tag;
    logic                   release_valid;
    logic                   release_ready;
    logic [7:0]             release_loc;
    logic                   result_valid;
    logic [3:0]             result_tag;
    logic [1:0]             result_status;
    logic [7:0]             result_loc;
    logic                   context_ar_request;
    logic [47:0]            context_ar_address;
    logic                   context_aw_request;
    logic [47:0]            context_aw_address;
    logic                   context_cw_valid;
    logic [127:0]           context_cw_data;
    logic                   ds_read_valid;
    logic                   ds_read_ready;
    logic [7:0]             ds_read_loc;
    logic                   ds_data_valid;
    logic [63:0]            ds_data;
    logic                   ds_init_valid;
    logic                   ds_init_ready;
    logic [7:0]             ds_init_loc;
    logic [63:0]            ds_init_data;

    // ring walker
    logic                   fast_valid;
    logic                   fast_done;
    logic [2:0]             fast_done_tag;
    logic [61:0]            fast_position;
    logic                   fast_trb_valid;
    logic [89:0]            fast_trb;
    logic                   ds_write_valid;
    logic                   ds_write_ready;
    logic [7:0]             ds_write_loc;
    logic [63:0]            ds_write_data;
    logic                   prefetch_valid;
    logic                   prefetch_space;
    logic [7:0]             prefetch_loc;
    logic [20:0]            prefetch_key;
    logic                   walker_release_valid;
    logic                   walker_release_ready;
    logic [7:0]             walker_release_loc;
    logic                   fetch_valid;
    logic                   fetch_ready;
    logic [2:0]             fetch_tag;
    logic [20:0]            fetch_key;
    logic [47:4]            fetch_address;
    logic [16:0]            fetch_offset;
    logic                   fetch_cycle;
    logic                   fetch_done;
    logic [2:0]             fetch_done_tag;
    logic                   fetch_done_owned;
    logic [47:4]            fetch_done_address;
    logic                   fetch_done_cycle;
    logic [89:0]            fetch_done_trb;
    logic                   mark_valid;
    logic [20:0]            mark_key;
    logic                   walker_ar_request;
    logic [47:0]            walker_ar_address;
    logic                   fetch_done_error;

    // event writer
    logic                   event_valid;
    logic                   event_ready;
    logic [47:0]            event_trb;
    logic [15:0]            event_stream;
    logic [23:0]            event_residual;
    logic [7:0]             event_code;
    logic [4:0]             event_endpoint;
    logic                   event_aw_request;
    logic [47:0]            event_aw_address;
    logic                   event_cw_valid;
    logic [127:0]           event_cw_data;

    // fabric requests: links 0 to 3, then ID 4, then ID 5
    logic [3:0]             link_ar_request;
    logic [3:0][47:0]       link_ar_address;
    logic [3:0][7:0]        link_ar_length;
    logic [3:0]             link_aw_request;
    logic [3:0][47:0]       link_aw_address;
    logic [3:0][7:0]        link_aw_length;
    logic [3:0]             link_b_done;
    logic [5:0]             ar_request;
    logic [5:0]             ar_grant;
    logic [5:0]             ar_taken;
    logic [5:0]             aw_request;
    logic [5:0]             aw_grant;
    logic [5:0]             aw_taken;

    logic                   unused_read_last;

    register_port registers (
        .clk_core           (clk_core),
        .clk_reg            (clk_reg),
        .core_reset         (core_reset),
        .reg_reset          (reg_reset),
        .reg_gate           (reg_gate),
        .reg_crossing_enable (reg_crossing_enable),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error),
        .reg_irq            (reg_irq),
        .init_done          (init_done),
        .run                (run),
        .event_base         (event_base),
        .event_size         (event_size),
        .event_dequeue      (event_dequeue),
        .ar_table           (ar_table),
        .aw_table           (aw_table),
        .ep_enable          (ep_enable),
        .ep_dir_in          (ep_dir_in),
        .ep_link            (ep_link),
        .ep_max_pstreams    (ep_max_pstreams),
        .ep_device_ep       (ep_device_ep),
        .fill_endpoint      (fill_endpoint),
        .array_entry        (array_entry),
        .array_for_fill     (array_for_fill),
        .event_enqueue      (event_enqueue),
        .event_cycle        (event_cycle),
        .event_ring_full    (event_ring_full),
        .port_abort         (port_abort_busy),
        .state_endpoint     (state_endpoint),
        .state_value        (state_value),
        .irq_event          (irq_event),
        .irq_fabric         (irq_fabric),
        .doorbell_valid     (doorbell_valid),
        .doorbell_ready     (doorbell_ready),
        .doorbell_endpoint  (doorbell_endpoint),
        .doorbell_stream    (doorbell_stream)
    );

    context_resolver resolver (
        .clk                (clk_core),
        .reset              (core_reset),
        .init_done          (init_done),
        .lookup_valid       (lookup_valid),
        .lookup_ready       (lookup_ready),
        .lookup_key         (lookup_key),
        .lookup_tag         (lookup_tag),
        .release_valid      (release_valid),
        .release_ready      (release_ready),
        .release_loc        (release_loc),
        .result_valid       (result_valid),
        .result_tag         (result_tag),
        .result_status      (result_status),
        .result_loc         (result_loc),
        .ep_max_pstreams    (ep_max_pstreams),
        .fill_endpoint      (fill_endpoint),
        .array_entry        (array_entry),
        .array_for_fill     (array_for_fill),
        .ar_request         (context_ar_request),
        .ar_address         (context_ar_address),
        .ar_taken           (ar_taken[5]),
        .cr_valid           (cr_valid && (cr_id == 4'd5)),
        .cr_data            (cr_data),
        .aw_request         (context_aw_request),
        .aw_address         (context_aw_address),
        .aw_taken           (aw_taken[5]),
        .cw_valid           (context_cw_valid),
        .cw_ready           (cw_ready && cw_context),
        .cw_data            (context_cw_data),
        .b_context          (b_valid && (b_id == 4'd5)),
        .ds_read_valid      (ds_read_valid),
        .ds_read_ready      (ds_read_ready),
        .ds_read_loc        (ds_read_loc),
        .ds_data_valid      (ds_data_valid),
        .ds_data            (ds_data),
        .ds_init_valid      (ds_init_valid),
        .ds_init_ready      (ds_init_ready),
        .ds_init_loc        (ds_init_loc),
        .ds_init_data       (ds_init_data)
    );

    // read the position and the prefetched TRB as soon as a selection hits
    assign fast_valid = result_valid && (result_status == STATUS_HIT) && !result_tag[3];

    ring_walker walker (
        .clk                (clk_core),
        .reset              (core_reset),
        .fast_valid         (fast_valid),
        .fast_tag           (result_tag[2:0]),
        .fast_loc           (result_loc),
        .fast_done          (fast_done),
        .fast_done_tag      (fast_done_tag),
        .fast_position      (fast_position),
        .fast_trb_valid     (fast_trb_valid),
        .fast_trb           (fast_trb),
        .ds_read_valid      (ds_read_valid),
        .ds_read_ready      (ds_read_ready),
        .ds_read_loc        (ds_read_loc),
        .ds_data_valid      (ds_data_valid),
        .ds_data            (ds_data),
        .ds_init_valid      (ds_init_valid),
        .ds_init_ready      (ds_init_ready),
        .ds_init_loc        (ds_init_loc),
        .ds_init_data       (ds_init_data),
        .ds_write_valid     (ds_write_valid),
        .ds_write_ready     (ds_write_ready),
        .ds_write_loc       (ds_write_loc),
        .ds_write_data      (ds_write_data),
        .prefetch_valid     (prefetch_valid),
        .prefetch_space     (prefetch_space),
        .prefetch_loc       (prefetch_loc),
        .prefetch_key       (prefetch_key),
        .release_valid      (walker_release_valid),
        .release_ready      (walker_release_ready),
        .release_loc        (walker_release_loc),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_tag          (fetch_tag),
        .fetch_key          (fetch_key),
        .fetch_address      (fetch_address),
        .fetch_offset       (fetch_offset),
        .fetch_cycle        (fetch_cycle),
        .fetch_done         (fetch_done),
        .fetch_done_tag     (fetch_done_tag),
        .fetch_done_owned   (fetch_done_owned),
        .fetch_done_address (fetch_done_address),
        .fetch_done_cycle   (fetch_done_cycle),
        .fetch_done_trb     (fetch_done_trb),
        .doorbell_valid     (mark_valid),
        .doorbell_key       (mark_key),
        .ar_request         (walker_ar_request),
        .ar_address         (walker_ar_address),
        .ar_taken           (ar_taken[4]),
        .cr_valid           (cr_valid && (cr_id == 4'd4)),
        .cr_data            (cr_data),
        .fetch_done_error   (fetch_done_error)
    );

    stream_scheduler scheduler (
        .clk                (clk_core),
        .reset              (core_reset),
        .init_done          (init_done),
        .port_reset_copies  (port_reset_core[8:0]),
        .port_abort_busy    (units_busy),
        .run                (run),
        .ep_enable          (ep_enable),
        .ep_dir_in          (ep_dir_in),
        .ep_link            (ep_link),
        .ep_device_ep       (ep_device_ep),
        .state_endpoint     (state_endpoint),
        .state_value        (state_value),
        .doorbell_valid     (doorbell_valid),
        .doorbell_ready     (doorbell_ready),
        .doorbell_endpoint  (doorbell_endpoint),
        .doorbell_stream    (doorbell_stream),
        .tx_cmd_valid       (tx_cmd_valid),
        .tx_cmd_ready       (tx_cmd_ready),
        .tx_cmd_header      (tx_cmd_header),
        .tx_cmd_data        (tx_cmd_data),
        .tx_cmd_slot        (tx_cmd_slot),
        .tx_fill_valid      (tx_fill_valid),
        .tx_fill_ready      (tx_fill_ready),
        .tx_fill_slot       (tx_fill_slot),
        .tx_fill_offset     (tx_fill_offset),
        .tx_fill_length     (tx_fill_length),
        .tx_flush           (tx_flush),
        .tx_withdraw        (tx_withdraw),
        .tx_withdraw_ep     (tx_withdraw_ep),
        .tx_withdraw_stream (tx_withdraw_stream),
        .tx_withdraw_any    (tx_withdraw_any),
        .rx_release_valid   (rx_release_valid),
        .rx_release_slot    (rx_release_slot),
        .rx_write_valid     (rx_write_valid),
        .rx_write_ready     (rx_write_ready),
        .rx_write_slot      (rx_write_slot),
        .rx_write_offset    (rx_write_offset),
        .rx_write_length    (rx_write_length),
        .rx_write_align     (rx_write_align),
        .rx_packet_valid    (rx_packet_valid),
        .rx_packet_ready    (rx_packet_ready),
        .rx_packet_header   (rx_packet_header),
        .rx_packet_stored   (rx_packet_stored),
        .rx_packet_slot     (rx_packet_slot),
        .rx_packet_error    (rx_packet_error),
        .rx_free_slots      (rx_free_slots),
        .tx_filled          (tx_filled),
        .tx_sent            (tx_sent),
        .tx_sent_slot       (tx_sent_slot),
        .fabric_done        (fabric_done),
        .link_ar_request    (link_ar_request),
        .link_ar_address    (link_ar_address),
        .link_ar_length     (link_ar_length),
        .link_ar_taken      (ar_taken[3:0]),
        .link_ar_held       (ar_grant[3:0] & {4{ar_valid}}),
        .link_aw_request    (link_aw_request),
        .link_aw_address    (link_aw_address),
        .link_aw_length     (link_aw_length),
        .link_aw_taken      (aw_taken[3:0]),
        .link_b_done        (link_b_done),
        .lookup_valid       (lookup_valid),
        .lookup_ready       (lookup_ready),
        .lookup_key         (lookup_key),
        .lookup_tag         (lookup_tag),
        .release_valid      (release_valid),
        .release_ready      (release_ready),
        .release_loc        (release_loc),
        .result_valid       (result_valid),
        .result_tag         (result_tag),
        .result_status      (result_status),
        .result_loc         (result_loc),
        .fast_done          (fast_done),
        .fast_done_tag      (fast_done_tag),
        .fast_position      (fast_position),
        .fast_trb_valid     (fast_trb_valid),
        .fast_trb           (fast_trb),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_tag          (fetch_tag),
        .fetch_key          (fetch_key),
        .fetch_address      (fetch_address),
        .fetch_offset       (fetch_offset),
        .fetch_cycle        (fetch_cycle),
        .fetch_done         (fetch_done),
        .fetch_done_tag     (fetch_done_tag),
        .fetch_done_owned   (fetch_done_owned),
        .fetch_done_error   (fetch_done_error),
        .fetch_done_address (fetch_done_address),
        .fetch_done_cycle   (fetch_done_cycle),
        .fetch_done_trb     (fetch_done_trb),
        .ds_write_valid     (ds_write_valid),
        .ds_write_ready     (ds_write_ready),
        .ds_write_loc       (ds_write_loc),
        .ds_write_data      (ds_write_data),
        .prefetch_valid     (prefetch_valid),
        .prefetch_space     (prefetch_space),
        .prefetch_loc       (prefetch_loc),
        .prefetch_key       (prefetch_key),
        .walker_release_valid (walker_release_valid),
        .walker_release_ready (walker_release_ready),
        .walker_release_loc (walker_release_loc),
        .mark_valid         (mark_valid),
        .mark_key           (mark_key),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_trb          (event_trb),
        .event_stream       (event_stream),
        .event_residual     (event_residual),
        .event_code         (event_code),
        .event_endpoint     (event_endpoint)
    );

    event_writer events (
        .clk                (clk_core),
        .reset              (core_reset),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_trb          (event_trb),
        .event_stream       (event_stream),
        .event_residual     (event_residual),
        .event_code         (event_code),
        .event_endpoint     (event_endpoint),
        .ring_base          (event_base),
        .ring_size          (event_size),
        .ring_dequeue       (event_dequeue),
        .aw_request         (event_aw_request),
        .aw_address         (event_aw_address),
        .aw_taken           (aw_taken[4]),
        .cw_valid           (event_cw_valid),
        .cw_ready           (cw_ready && !cw_context),
        .cw_data            (event_cw_data),
        .b_event            (b_valid && (b_id == 4'd4)),
        .enqueue_index      (event_enqueue),
        .cycle_state        (event_cycle),
        .ring_full          (event_ring_full),
        .irq_event          (irq_event),
        .busy               (events_busy)
    );

    // keep the links in reset until the stopped events are written
    assign port_abort_busy = units_busy || (port_reset_core[9] && events_busy);

    // start bursts through the slot tables; the granted requester's index is
    // the AXI ID, and its fields are held until the start is taken
    assign ar_request = {context_ar_request, walker_ar_request, link_ar_request};
    assign aw_request = {context_aw_request, event_aw_request, link_aw_request};

    fabric_table #(
        .REQUESTERS (6)
    ) read_table (
        .clk                (clk_core),
        .reset              (core_reset),
        .slot_owners        (ar_table),
        .request            (ar_request),
        .ready              (ar_ready),
        .grant              (ar_grant),
        .valid              (ar_valid),
        .taken              (ar_taken)
    );

    fabric_table #(
        .REQUESTERS (6)
    ) write_table (
        .clk                (clk_core),
        .reset              (core_reset),
        .slot_owners        (aw_table),
        .request            (aw_request),
        .ready              (aw_ready),
        .grant              (aw_grant),
        .valid              (aw_valid),
        .taken              (aw_taken)
    );

    // select the granted request's fields
    always_comb begin
        ar_id = 4'd0;
        ar_addr = context_ar_address;
        ar_len = 8'd0;
        aw_id = 4'd0;
        aw_addr = context_aw_address;
        aw_len = 8'd0;
        for (int i = 0; i < 4; i++) begin
            if (ar_grant[i]) begin
                ar_id = 4'(i);
                ar_addr = link_ar_address[i];
                ar_len = link_ar_length[i];
            end
            if (aw_grant[i]) begin
                aw_id = 4'(i);
                aw_addr = link_aw_address[i];
                aw_len = link_aw_length[i];
            end
        end
        if (ar_grant[4]) begin
            ar_id = 4'd4;
            ar_addr = walker_ar_address;
        end
        if (ar_grant[5]) begin
            ar_id = 4'd5;
        end
        if (aw_grant[4]) begin
            aw_id = 4'd4;
            aw_addr = event_aw_address;
        end
        if (aw_grant[5]) begin
            aw_id = 4'd5;
        end
    end


    // send the single write beat of an event or a write-back in AW order
    // The fabric manager names the source at the head of its write order, since
    // starts of IDs 4 and 5 can be taken in consecutive cycles.
    assign cw_valid = cw_context ? context_cw_valid : event_cw_valid;
    assign cw_data = cw_context ? context_cw_data : event_cw_data;
    assign cw_strb = 16'hFFFF;
    assign cw_last = 1'b1;

    // route write responses and collect fabric errors
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            link_b_done[i] = b_valid && (b_id == 4'(i));
        end
    end

    assign irq_fabric = r_error || (b_valid && (b_resp != 2'b00));
    assign unused_read_last = ^{cr_resp, cr_last};

endmodule
