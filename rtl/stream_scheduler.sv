// Stream scheduler

module stream_scheduler #(
    parameter int READ_GAP = 2,
    parameter int WRITE_GAP = 5
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                init_done,
    input  logic [8:0]          port_reset_copies,
    output logic                port_abort_busy,

    // configuration and endpoint state
    input  logic                run,
    input  logic [31:0]         ep_enable,
    input  logic [31:0]         ep_dir_in,
    input  logic [31:0][1:0]    ep_link,
    input  logic [31:0][3:0]    ep_device_ep,
    input  logic [4:0]          state_endpoint,
    output logic [17:0]         state_value,

    // doorbells
    input  logic                doorbell_valid,
    output logic                doorbell_ready,
    input  logic [4:0]          doorbell_endpoint,
    input  logic [15:0]         doorbell_stream,

    // port engines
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

    // payload bursts
    output logic [3:0]          link_ar_request,
    output logic [3:0][47:0]    link_ar_address,
    output logic [3:0][7:0]     link_ar_length,
    input  logic [3:0]          link_ar_taken,
    input  logic [3:0]          link_ar_held,
    output logic [3:0]          link_aw_request,
    output logic [3:0][47:0]    link_aw_address,
    output logic [3:0][7:0]     link_aw_length,
    input  logic [3:0]          link_aw_taken,
    input  logic [3:0]          link_b_done,

    // context resolver
    output logic                lookup_valid,
    input  logic                lookup_ready,
    output logic [20:0]         lookup_key,
    output logic [3:0]          lookup_tag,
    output logic                release_valid,
    input  logic                release_ready,
    output logic [7:0]          release_loc,
    input  logic                result_valid,
    input  logic [3:0]          result_tag,
    input  logic [1:0]          result_status,
    input  logic [7:0]          result_loc,

    // ring walker
    input  logic                fast_done,
    input  logic [2:0]          fast_done_tag,
    input  logic [61:0]         fast_position,
    input  logic                fast_trb_valid,
    input  logic [89:0]         fast_trb,
    output logic                fetch_valid,
    input  logic                fetch_ready,
    output logic [2:0]          fetch_tag,
    output logic [20:0]         fetch_key,
    output logic [47:4]         fetch_address,
    output logic [16:0]         fetch_offset,
    output logic                fetch_cycle,
    input  logic                fetch_done,
    input  logic [2:0]          fetch_done_tag,
    input  logic                fetch_done_owned,
    input  logic                fetch_done_error,
    input  logic [47:4]         fetch_done_address,
    input  logic                fetch_done_cycle,
    input  logic [89:0]         fetch_done_trb,
    output logic                ds_write_valid,
    input  logic                ds_write_ready,
    output logic [7:0]          ds_write_loc,
    output logic [63:0]         ds_write_data,
    output logic                prefetch_valid,
    input  logic                prefetch_space,
    output logic [7:0]          prefetch_loc,
    output logic [20:0]         prefetch_key,
    input  logic                walker_release_valid,
    output logic                walker_release_ready,
    input  logic [7:0]          walker_release_loc,
    output logic                mark_valid,
    output logic [20:0]         mark_key,

    // event writer
    output logic                event_valid,
    input  logic                event_ready,
    output logic [47:0]         event_trb,
    output logic [15:0]         event_stream,
    output logic [23:0]         event_residual,
    output logic [7:0]          event_code,
    output logic [4:0]          event_endpoint
);

    localparam logic [3:0] TYPE_DP = 4'd1;
    localparam logic [3:0] TYPE_ACK = 4'd2;
    localparam logic [3:0] TYPE_NRDY = 4'd3;
    localparam logic [3:0] TYPE_ERDY = 4'd4;

    localparam logic [1:0] STATUS_HIT = 2'd0;
    localparam logic [1:0] STATUS_RETRY = 2'd2;

    // unit n: OUT units of links 0 to 3, then IN units of links 0 to 3
    logic [7:0]             unit_idle;
    logic [7:0]             unit_selected;
    logic [7:0]             unit_switching;
    logic [7:0][4:0]        unit_endpoint;
    logic [7:0][15:0]       unit_stream;
    logic [7:0]             unit_select;
    logic [7:0][15:0]       unit_select_stream;
    logic [7:0][4:0]        unit_select_endpoint;
    logic [7:0][4:0]        unit_select_nump;
    logic [7:0][4:0]        unit_select_seq;
    logic [7:0]             unit_stop;
    logic [7:0]             unit_doorbell;
    logic [7:0]             dispatch_stop;
    logic [3:0]             target_selected;
    logic [3:0]             target_idle;
    logic [3:0]             target_waiting;
    logic [3:0][4:0]        target_endpoint;
    logic [3:0][15:0]       target_stream;
    logic [3:0]             target_same_endpoint;
    logic [3:0]             target_same_stream;
    logic [3:0]             waiting_endpoint;
    logic                   wait_same_stream;
    logic                   port_reset;
    logic [3:0]             link_wait;
    logic [3:0]             link_unwait;
    logic [3:0]             link_stop;
    logic [3:0]             link_direct;
    logic [1:0]             wait_link;
    logic                   wait_write;
    logic                   wait_clear;
    logic [4:0]             wait_endpoint;
    logic [15:0]            wait_stream;
    logic [2:0]             wait_nump;
    logic [4:0]             wait_seq;
    logic [3:0]             stage_taken;
    logic [7:0]             unit_lookup_request;
    logic [7:0][20:0]       unit_lookup_key;
    logic [7:0]             unit_lookup_accept;
    logic [7:0]             unit_result;
    logic [7:0]             unit_release_request;
    logic [7:0][7:0]        unit_release_loc;
    logic [7:0]             unit_release_accept;
    logic [7:0]             unit_fast_done;
    logic [7:0]             unit_fetch_request;
    logic [7:0][47:4]       unit_fetch_address;
    logic [7:0][16:0]       unit_fetch_offset;
    logic [7:0]             unit_fetch_cycle;
    logic [7:0]             unit_fetch_accept;
    logic [7:0]             unit_fetch_done;
    logic [7:0]             unit_ds_request;
    logic [7:0][7:0]        unit_ds_loc;
    logic [7:0][63:0]       unit_ds_data;
    logic [7:0]             unit_ds_accept;
    logic [7:0]             unit_event_request;
    logic [7:0][47:0]       unit_event_trb;
    logic [7:0][23:0]       unit_event_residual;
    logic [7:0][7:0]        unit_event_code;
    logic [7:0][20:0]       unit_event_key;
    logic [7:0]             unit_event_accept;
    logic [7:0]             unit_cmd_request;
    logic [7:0][95:0]       unit_cmd_header;
    logic [7:0]             unit_cmd_accept;

    // OUT-only and IN-only unit signals
    logic [3:0]             out_cmd_data;
    logic [3:0]             out_cmd_slot;
    logic [3:0]             out_ack;
    logic [3:0]             out_burst_request;
    logic [3:0][47:0]       out_burst_address;
    logic [3:0][7:0]        out_burst_length;
    logic [3:0]             in_dp;
    logic [3:0]             in_dp_ready;
    logic [3:0]             in_write_request;
    logic [3:0]             in_release_valid;
    logic [3:0]             in_release_slot;

    // received packets, one stage per link
    logic [3:0]             stage_valid;
    logic [3:0][3:0]        stage_type;
    logic [3:0]             stage_in;
    logic [3:0]             stage_known;
    logic [3:0][4:0]        stage_endpoint;
    logic [3:0][15:0]       stage_stream;
    logic [3:0][4:0]        stage_seq;
    logic [3:0][4:0]        stage_nump;
    logic [3:0]             stage_retry;
    logic [3:0][10:0]       stage_length;
    logic [3:0]             stage_stored;
    logic [3:0]             stage_slot;
    logic [3:0]             stage_error;
    logic [3:0]             stage_done;
    logic [3:0]             drop_release;
    logic [3:0][31:0]       endpoint_match;
    logic [3:0][4:0]        match_index;
    logic [3:0]             bypass;
    logic [3:0]             stage_bypassed;

    // ERDYs waiting for their link
    logic [31:0]            pending;
    logic [31:0][15:0]      pending_stream;
    logic [31:0][2:0]       pending_nump;
    logic [31:0][4:0]       pending_seq;
    logic [31:0]            pending_set;
    logic [31:0]            pending_clear;
    logic [7:0][31:0]       pending_candidates;
    logic [7:0]             pending_any;
    logic [2:0]             pick_unit;
    logic [31:0]            pick_candidates;
    logic [2:0]             pick_target;
    logic                   pick_valid;
    logic [4:0]             pick_index;
    logic [15:0]            picked_stream;
    logic [2:0]             picked_nump;
    logic [4:0]             picked_seq;
    logic [3:0]             picked_device_ep;
    logic [7:0][3:0]        unit_select_device_ep;
    logic [3:0][3:0]        stage_device_ep;
    logic [3:0]             stage_new;
    logic [7:0]             direct;
    logic [7:0]             bypass_unit;
    logic [7:0]             from_table;
    logic [31:0]            from_table_clear;
    logic                   unused_in_nump;

    // burst gates
    logic [3:0]             gate_busy;
    logic [3:0][2:0]        gate_since;
    logic [3:0]             gate_prefer_write;
    logic [3:0]             gate_hold_read;
    logic [3:0]             gate_hold_write;
    logic [3:0]             read_go;
    logic [3:0]             write_go;
    logic [3:0]             link_in_flight;

    // command ports
    logic [3:0]             cmd_held;
    logic [3:0][1:0]        cmd_held_source;
    logic [3:0][1:0]        cmd_source;
    logic [3:0]             cmd_yield;
    logic [3:0]             prime_request;
    logic [3:0]             prime_accept;
    logic [95:0]            prime_header;

    // doorbells in order
    logic [3:0]             doorbell_count;
    logic [7:0][20:0]       doorbell_entry;
    logic [20:0]            doorbell_head;
    logic [1:0]             doorbell_link;
    logic                   doorbell_pop;
    logic                   doorbell_push;

    // doorbell prefetches
    typedef enum logic [1:0] {
        HINT_IDLE,
        HINT_LOOKUP,
        HINT_RESULT,
        HINT_BACKOFF
    } hint_t;

    hint_t                  hint;
    logic [2:0]             hint_count;
    logic [3:0][20:0]       hint_entry;
    logic [4:0]             hint_backoff;
    logic                   hint_pop;
    logic                   hint_push;
    logic                   hint_lookup_accept;

    // TRB fetch turns: the eight units, then the walker's prefetch queue
    logic [8:0]             fetch_waiting;
    logic [8:0]             fetch_active;
    logic [8:0]             fetch_above;
    logic [8:0]             fetch_masked;
    logic [8:0]             fetch_first_masked;
    logic [8:0]             fetch_first_any;
    logic [8:0]             fetch_pick;
    logic [8:0]             fetch_next_above;
    logic [8:0]             fetch_choice;
    logic                   fetch_seen_masked;
    logic                   fetch_seen_any;
    logic                   fetch_seen_pick;
    logic                   fetch_free;
    logic                   prefetch_start;
    logic                   prefetch_unturned;
    logic [2:0]             prefetch_queued;

    // each transfer unit has its own copy of the link reset
    assign port_reset = port_reset_copies[8];

    // decode received packets and find their endpoint; at most one enabled
    // endpoint matches, so the index is an OR of the matching one
    for (genvar link = 0; link < 4; link++) begin : g_receive
        always_comb begin
            match_index[link] = 5'd0;
            for (int i = 0; i < 32; i++) begin
                endpoint_match[link][i] = ep_enable[i] && (ep_link[i] == 2'(link))
                    && (ep_device_ep[i] == rx_packet_header[link][27:24]) && (ep_dir_in[i] == rx_packet_header[link][23]);
                match_index[link] = match_index[link] | (endpoint_match[link][i] ? 5'(i) : 5'd0);
            end
        end

        // select an idle unit straight from an arriving ERDY to save the stage
        assign bypass[link] = rx_packet_valid[link] && rx_packet_ready[link] && !stage_valid[link]
            && (rx_packet_header[link][31:28] == TYPE_ERDY) && (|endpoint_match[link]) && run && !port_reset
            && (rx_packet_header[link][23] ? (unit_idle[link + 4] && !pending_any[link + 4]) : (unit_idle[link] && !pending_any[link]));

        // take a packet only into an empty stage, so the ready output comes
        // from a flop; packets are at least three words apart on a link
        assign rx_packet_ready[link] = !stage_valid[link] && init_done && !reset;

        always_ff @(posedge clk) begin
            if (reset) begin
                stage_valid[link] <= 1'b0;
            end else if (rx_packet_valid[link] && rx_packet_ready[link]) begin
                stage_valid[link] <= 1'b1;
            end else if (stage_taken[link]) begin
                stage_valid[link] <= 1'b0;
            end
            if (rx_packet_valid[link] && rx_packet_ready[link]) begin
                stage_type[link] <= rx_packet_header[link][31:28];
                stage_in[link] <= rx_packet_header[link][23];
                stage_known[link] <= |endpoint_match[link];
                stage_bypassed[link] <= bypass[link];
                stage_endpoint[link] <= match_index[link];
                stage_stream[link] <= rx_packet_header[link][15:0];
                stage_device_ep[link] <= rx_packet_header[link][27:24];
                stage_seq[link] <= rx_packet_header[link][36:32];
                stage_nump[link] <= rx_packet_header[link][41:37];
                stage_retry[link] <= rx_packet_header[link][42];
                stage_length[link] <= rx_packet_header[link][58:48];
                stage_stored[link] <= rx_packet_stored[link];
                stage_slot[link] <= rx_packet_slot[link];
                stage_error[link] <= rx_packet_error[link];
            end
            stage_new[link] <= rx_packet_valid[link] && rx_packet_ready[link];
        end
    end

    // ask the transmit side to withdraw a held END that the device no longer expects
    // The OUT unit is idle once the transmit side has taken its END, so no
    // stop reaches it. Every OUT NRDY asks instead, once, in its first stage
    // cycle, for an END of its stream, and every OUT ERDY for an END of any
    // stream of its endpoint, since it deselects that stream as well.
    always_ff @(posedge clk) begin
        for (int link = 0; link < 4; link++) begin
            if (reset) begin
                tx_withdraw[link] <= 1'b0;
            end else begin
                tx_withdraw[link] <= stage_valid[link] && stage_new[link] && stage_known[link] && !stage_in[link]
                    && (stage_type[link] == TYPE_NRDY || stage_type[link] == TYPE_ERDY) && !port_reset;
            end
            tx_withdraw_ep[link] <= stage_device_ep[link];
            tx_withdraw_stream[link] <= stage_stream[link];
            tx_withdraw_any[link] <= stage_type[link] == TYPE_ERDY;
        end
    end

    // find the unit of each packet's direction
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            if (stage_in[link]) begin
                target_selected[link] = unit_selected[link + 4];
                target_idle[link] = unit_idle[link + 4];
                target_waiting[link] = pending_any[link + 4];
                target_endpoint[link] = unit_endpoint[link + 4];
                target_stream[link] = unit_stream[link + 4];
            end else begin
                target_selected[link] = unit_selected[link];
                target_idle[link] = unit_idle[link];
                target_waiting[link] = pending_any[link];
                target_endpoint[link] = unit_endpoint[link];
                target_stream[link] = unit_stream[link];
            end
            target_same_endpoint[link] = target_selected[link] && (target_endpoint[link] == stage_endpoint[link]);
            target_same_stream[link] = target_same_endpoint[link] && (target_stream[link] == stage_stream[link]);
            waiting_endpoint[link] = pending[stage_endpoint[link]];
        end
    end

    // dispatch each packet to its link's units or to the waiting list
    always_comb begin
        link_wait = '0;
        link_unwait = '0;
        link_stop = '0;
        link_direct = '0;
        out_ack = '0;
        in_dp = '0;
        drop_release = '0;
        stage_done = '0;
        for (int link = 0; link < 4; link++) begin
            if (stage_valid[link]) begin
                stage_done[link] = 1'b1;
                if (!stage_known[link]) begin
                    if (stage_type[link] == TYPE_DP && stage_stored[link]) begin
                        drop_release[link] = !in_release_valid[link];
                        stage_done[link] = !in_release_valid[link];
                    end
                end else if (stage_type[link] == TYPE_ERDY) begin
                    if (run && !stage_bypassed[link]) begin
                        if (target_same_endpoint[link]) begin
                            link_stop[link] = 1'b1;
                            link_wait[link] = 1'b1;
                        end else if (target_idle[link] && !target_waiting[link]) begin
                            link_direct[link] = 1'b1;
                        end else begin
                            link_wait[link] = 1'b1;
                        end
                    end
                end else if (stage_type[link] == TYPE_NRDY) begin
                    link_stop[link] = target_same_stream[link];
                    link_unwait[link] = waiting_endpoint[link];
                end else if (stage_type[link] == TYPE_ACK && !stage_in[link]) begin
                    out_ack[link] = target_same_stream[link];
                end else if (stage_type[link] == TYPE_DP && stage_in[link]) begin
                    if (target_same_stream[link] && !unit_switching[link + 4]) begin
                        in_dp[link] = in_dp_ready[link];
                        stage_done[link] = in_dp_ready[link];
                    end else if (stage_stored[link]) begin
                        drop_release[link] = !in_release_valid[link];
                        stage_done[link] = !in_release_valid[link];
                    end
                end else if (stage_type[link] == TYPE_DP && stage_stored[link]) begin
                    drop_release[link] = !in_release_valid[link];
                    stage_done[link] = !in_release_valid[link];
                end
            end
        end

        // Drop every staged packet during a link reset. The waiting-list
        // changes are left unmasked, because the reset clears the list at the
        // same edge, and so the reset stays off the long waiting-list path.
        if (port_reset) begin
            link_stop = '0;
            link_direct = '0;
            out_ack = '0;
            in_dp = '0;
            drop_release = '0;
            stage_done = stage_valid;
        end
    end

    // change one waiting ERDY per cycle; a packet of another link that also
    // has to change one stays in its stage for another cycle
    always_comb begin
        wait_link = 2'd0;
        wait_write = 1'b0;
        wait_clear = 1'b0;
        for (int link = 3; link >= 0; link--) begin
            if (link_wait[link] || link_unwait[link]) begin
                wait_link = 2'(link);
                wait_write = link_wait[link];
                wait_clear = link_unwait[link];
            end
        end
        for (int link = 0; link < 4; link++) begin
            stage_taken[link] = stage_done[link] && (port_reset || !((link_wait[link] || link_unwait[link]) && (wait_link != 2'(link))));
        end
        wait_endpoint = stage_endpoint[wait_link];
        wait_stream = stage_stream[wait_link];
        // keep a credit of at most four, the most DPs a unit sends ahead
        wait_nump = (stage_nump[wait_link] > 5'd4) ? 3'd4 : stage_nump[wait_link][2:0];
        wait_seq = stage_seq[wait_link];
    end

    // compare the stream of an NRDY once, after one link is picked
    assign wait_same_stream = (pending_stream[wait_endpoint] == wait_stream);

    // spread the per-link decisions to endpoints and units
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            pending_set[i] = wait_write && (wait_endpoint == 5'(i));
            pending_clear[i] = wait_clear && wait_same_stream && (wait_endpoint == 5'(i));
        end
        for (int link = 0; link < 4; link++) begin
            dispatch_stop[link] = link_stop[link] && !stage_in[link];
            dispatch_stop[link + 4] = link_stop[link] && stage_in[link];
            direct[link] = link_direct[link] && !stage_in[link];
            direct[link + 4] = link_direct[link] && stage_in[link];
        end
    end

    // deselect a stream whose endpoint has a newer ERDY waiting
    always_comb begin
        for (int unit = 0; unit < 8; unit++) begin
            unit_stop[unit] = dispatch_stop[unit] || (unit_selected[unit] && pending[unit_endpoint[unit]]);
        end
    end

    // keep the waiting ERDYs, one per endpoint
    always_ff @(posedge clk) begin
        if (reset || port_reset) begin
            pending <= '0;
        end else begin
            pending <= (pending & ~pending_clear & ~from_table_clear) | pending_set;
        end
        for (int i = 0; i < 32; i++) begin
            if (pending_set[i]) begin
                pending_stream[i] <= wait_stream;
                pending_nump[i] <= wait_nump;
                pending_seq[i] <= wait_seq;
            end
        end
    end

    // look for waiting endpoints of each unit
    for (genvar unit = 0; unit < 8; unit++) begin : g_waiting
        always_comb begin
            for (int i = 0; i < 32; i++) begin
                pending_candidates[unit][i] = pending[i] && (ep_link[i] == 2'(unit % 4)) && (ep_dir_in[i] == (unit >= 4));
            end
        end

        assign pending_any[unit] = |pending_candidates[unit];
    end

    assign pick_candidates = pending_candidates[pick_unit];

    // pick for one unit per cycle in turn, then select it the cycle after
    always_ff @(posedge clk) begin
        if (reset) begin
            pick_unit <= '0;
            pick_valid <= 1'b0;
        end else begin
            pick_unit <= pick_unit + 3'd1;
            pick_valid <= pending_any[pick_unit] && unit_idle[pick_unit];
            pick_target <= pick_unit;
            for (int i = 31; i >= 0; i--) begin
                if (pick_candidates[i]) begin
                    pick_index <= 5'(i);
                end
            end
        end
    end

    always_comb begin
        from_table = '0;
        from_table_clear = '0;
        if (pick_valid && unit_idle[pick_target] && pending[pick_index] && !port_reset && run) begin
            from_table[pick_target] = 1'b1;
            from_table_clear[pick_index] = 1'b1;
        end
    end

    // start a selection, straight from the packet or from the waiting list
    assign picked_stream = pending_stream[pick_index];
    assign picked_nump = pending_nump[pick_index];
    assign picked_seq = pending_seq[pick_index];
    assign picked_device_ep = ep_device_ep[pick_index];

    for (genvar unit = 0; unit < 8; unit++) begin : g_select
        // take the fields of a bypassed ERDY only in its own direction, since
        // the other unit of the link can start from the waiting list meanwhile
        assign bypass_unit[unit] = bypass[unit % 4] && (rx_packet_header[unit % 4][23] == (unit >= 4));

        always_comb begin
            unit_select[unit] = direct[unit] || from_table[unit] || bypass_unit[unit];
            if (bypass_unit[unit]) begin
                unit_select_endpoint[unit] = match_index[unit % 4];
                unit_select_stream[unit] = rx_packet_header[unit % 4][15:0];
                unit_select_nump[unit] = rx_packet_header[unit % 4][41:37];
                unit_select_seq[unit] = rx_packet_header[unit % 4][36:32];
                unit_select_device_ep[unit] = rx_packet_header[unit % 4][27:24];
            end else if (direct[unit]) begin
                unit_select_endpoint[unit] = stage_endpoint[unit % 4];
                unit_select_stream[unit] = stage_stream[unit % 4];
                unit_select_nump[unit] = stage_nump[unit % 4];
                unit_select_seq[unit] = stage_seq[unit % 4];
                unit_select_device_ep[unit] = stage_device_ep[unit % 4];
            end else begin
                unit_select_endpoint[unit] = pick_index;
                unit_select_stream[unit] = picked_stream;
                unit_select_nump[unit] = {2'd0, picked_nump};
                unit_select_seq[unit] = picked_seq;
                unit_select_device_ep[unit] = picked_device_ep;
            end
        end
    end

    // answer the state of the endpoint being read
    always_comb begin
        state_value = 18'd0;
        for (int unit = 0; unit < 8; unit++) begin
            if (unit_selected[unit] && unit_endpoint[unit] == state_endpoint) begin
                state_value = {unit_stream[unit], unit_switching[unit] ? 2'd2 : 2'd1};
            end
        end
    end

    // transfer units
    for (genvar link = 0; link < 4; link++) begin : g_units
        out_transfer out_unit (
            .clk                (clk),
            .reset              (reset),
            .abort_request      (port_reset_copies[link]),
            .select_valid       (unit_select[link]),
            .select_endpoint    (unit_select_endpoint[link]),
            .select_stream      (unit_select_stream[link]),
            .select_nump        (unit_select_nump[link]),
            .select_seq         (unit_select_seq[link]),
            .select_device_ep   (unit_select_device_ep[link]),
            .stop_valid         (unit_stop[link]),
            .doorbell_valid     (unit_doorbell[link]),
            .ack_valid          (out_ack[link]),
            .ack_seq            (stage_seq[link]),
            .ack_nump           (stage_nump[link]),
            .ack_retry          (stage_retry[link]),
            .idle               (unit_idle[link]),
            .selected           (unit_selected[link]),
            .switching          (unit_switching[link]),
            .endpoint           (unit_endpoint[link]),
            .stream             (unit_stream[link]),
            .lookup_request     (unit_lookup_request[link]),
            .lookup_key         (unit_lookup_key[link]),
            .lookup_accept      (unit_lookup_accept[link]),
            .result_valid       (unit_result[link]),
            .result_status      (result_status),
            .result_loc         (result_loc),
            .release_request    (unit_release_request[link]),
            .release_loc        (unit_release_loc[link]),
            .release_accept     (unit_release_accept[link]),
            .fast_done          (unit_fast_done[link]),
            .fast_position      (fast_position),
            .fast_trb_valid     (fast_trb_valid),
            .fast_address       (fast_trb[47:0]),
            .fast_remaining     (fast_trb[64:48]),
            .fast_ioc           (fast_trb[65]),
            .fast_dp_length     (fast_trb[76:66]),
            .fast_first_length  (fast_trb[80:77]),
            .fast_first_bytes   (fast_trb[89:81]),
            .fetch_request      (unit_fetch_request[link]),
            .fetch_address      (unit_fetch_address[link]),
            .fetch_offset       (unit_fetch_offset[link]),
            .fetch_cycle        (unit_fetch_cycle[link]),
            .fetch_accept       (unit_fetch_accept[link]),
            .fetch_done         (unit_fetch_done[link]),
            .fetch_done_owned   (fetch_done_owned),
            .fetch_done_error   (fetch_done_error),
            .fetch_done_address (fetch_done_address),
            .fetch_done_cycle   (fetch_done_cycle),
            .fetch_done_data_address (fetch_done_trb[47:0]),
            .fetch_done_remaining (fetch_done_trb[64:48]),
            .fetch_done_ioc     (fetch_done_trb[65]),
            .fetch_done_dp_length (fetch_done_trb[76:66]),
            .fetch_done_first_length (fetch_done_trb[80:77]),
            .fetch_done_first_bytes (fetch_done_trb[89:81]),
            .ds_write_request   (unit_ds_request[link]),
            .ds_write_loc       (unit_ds_loc[link]),
            .ds_write_data      (unit_ds_data[link]),
            .ds_write_accept    (unit_ds_accept[link]),
            .burst_request      (out_burst_request[link]),
            .burst_address      (out_burst_address[link]),
            .burst_length       (out_burst_length[link]),
            .burst_accept       (link_ar_taken[link]),
            .link_burst_busy    (link_in_flight[link]),
            .tx_fill_valid      (tx_fill_valid[link]),
            .tx_fill_ready      (tx_fill_ready[link]),
            .tx_fill_slot       (tx_fill_slot[link]),
            .tx_fill_offset     (tx_fill_offset[link]),
            .tx_fill_length     (tx_fill_length[link]),
            .tx_filled          (tx_filled[link]),
            .tx_sent            (tx_sent[link]),
            .tx_sent_slot       (tx_sent_slot[link]),
            .tx_flush           (tx_flush[link]),
            .cmd_request        (unit_cmd_request[link]),
            .cmd_header         (unit_cmd_header[link]),
            .cmd_data           (out_cmd_data[link]),
            .cmd_slot           (out_cmd_slot[link]),
            .cmd_accept         (unit_cmd_accept[link]),
            .event_request      (unit_event_request[link]),
            .event_trb          (unit_event_trb[link]),
            .event_residual     (unit_event_residual[link]),
            .event_code         (unit_event_code[link]),
            .event_key          (unit_event_key[link]),
            .event_accept       (unit_event_accept[link])
        );

        in_transfer in_unit (
            .clk                (clk),
            .reset              (reset),
            .abort_request      (port_reset_copies[link + 4]),
            .select_valid       (unit_select[link + 4]),
            .select_endpoint    (unit_select_endpoint[link + 4]),
            .select_stream      (unit_select_stream[link + 4]),
            .select_seq         (unit_select_seq[link + 4]),
            .select_device_ep   (unit_select_device_ep[link + 4]),
            .stop_valid         (unit_stop[link + 4]),
            .doorbell_valid     (unit_doorbell[link + 4]),
            .dp_valid           (in_dp[link]),
            .dp_ready           (in_dp_ready[link]),
            .dp_seq             (stage_seq[link]),
            .dp_length          (stage_length[link]),
            .dp_stored          (stage_stored[link]),
            .dp_slot            (stage_slot[link]),
            .dp_error           (stage_error[link]),
            .idle               (unit_idle[link + 4]),
            .selected           (unit_selected[link + 4]),
            .switching          (unit_switching[link + 4]),
            .endpoint           (unit_endpoint[link + 4]),
            .stream             (unit_stream[link + 4]),
            .lookup_request     (unit_lookup_request[link + 4]),
            .lookup_key         (unit_lookup_key[link + 4]),
            .lookup_accept      (unit_lookup_accept[link + 4]),
            .result_valid       (unit_result[link + 4]),
            .result_status      (result_status),
            .result_loc         (result_loc),
            .release_request    (unit_release_request[link + 4]),
            .release_loc        (unit_release_loc[link + 4]),
            .release_accept     (unit_release_accept[link + 4]),
            .fast_done          (unit_fast_done[link + 4]),
            .fast_position      (fast_position),
            .fast_trb_valid     (fast_trb_valid),
            .fast_address       (fast_trb[47:0]),
            .fast_remaining     (fast_trb[64:48]),
            .fast_ioc           (fast_trb[65]),
            .fetch_request      (unit_fetch_request[link + 4]),
            .fetch_address      (unit_fetch_address[link + 4]),
            .fetch_offset       (unit_fetch_offset[link + 4]),
            .fetch_cycle        (unit_fetch_cycle[link + 4]),
            .fetch_accept       (unit_fetch_accept[link + 4]),
            .fetch_done         (unit_fetch_done[link + 4]),
            .fetch_done_owned   (fetch_done_owned),
            .fetch_done_error   (fetch_done_error),
            .fetch_done_address (fetch_done_address),
            .fetch_done_cycle   (fetch_done_cycle),
            .fetch_done_data_address (fetch_done_trb[47:0]),
            .fetch_done_remaining (fetch_done_trb[64:48]),
            .fetch_done_ioc     (fetch_done_trb[65]),
            .ds_write_request   (unit_ds_request[link + 4]),
            .ds_write_loc       (unit_ds_loc[link + 4]),
            .ds_write_data      (unit_ds_data[link + 4]),
            .ds_write_accept    (unit_ds_accept[link + 4]),
            .write_request      (in_write_request[link]),
            .write_accept       (write_go[link] && rx_write_ready[link]),
            .aw_request         (link_aw_request[link]),
            .aw_address         (link_aw_address[link]),
            .aw_length          (link_aw_length[link]),
            .aw_accept          (link_aw_taken[link]),
            .link_burst_busy    (link_in_flight[link]),
            .b_done             (link_b_done[link]),
            .rx_write_slot      (rx_write_slot[link]),
            .rx_write_offset    (rx_write_offset[link]),
            .rx_write_length    (rx_write_length[link]),
            .rx_write_align     (rx_write_align[link]),
            .rx_release_valid   (in_release_valid[link]),
            .rx_release_slot    (in_release_slot[link]),
            .rx_free_slots      (rx_free_slots[link]),
            .cmd_request        (unit_cmd_request[link + 4]),
            .cmd_header         (unit_cmd_header[link + 4]),
            .cmd_accept         (unit_cmd_accept[link + 4]),
            .event_request      (unit_event_request[link + 4]),
            .event_trb          (unit_event_trb[link + 4]),
            .event_residual     (unit_event_residual[link + 4]),
            .event_code         (unit_event_code[link + 4]),
            .event_accept       (unit_event_accept[link + 4])
        );

        assign unit_event_key[link + 4] = {unit_endpoint[link + 4], unit_stream[link + 4]};

        // release a slot for the unit or for a dropped DP
        assign rx_release_valid[link] = in_release_valid[link] || drop_release[link];
        assign rx_release_slot[link] = in_release_valid[link] ? in_release_slot[link] : stage_slot[link];
    end

    // route resolver and walker answers by tag, and doorbells by stream
    always_comb begin
        for (int unit = 0; unit < 8; unit++) begin
            unit_doorbell[unit] = doorbell_push && ({doorbell_endpoint, doorbell_stream} == unit_lookup_key[unit]);
            unit_result[unit] = result_valid && (result_tag == 4'(unit));
            unit_fast_done[unit] = fast_done && (fast_done_tag == 3'(unit));
            unit_fetch_done[unit] = fetch_done && (fetch_done_tag == 3'(unit));
        end
    end

    // share the lookup port; OUT selections come first
    always_comb begin
        lookup_valid = 1'b0;
        lookup_key = hint_entry[0];
        lookup_tag = 4'd8;
        unit_lookup_accept = '0;
        hint_lookup_accept = 1'b0;
        for (int unit = 7; unit >= 0; unit--) begin
            if (unit_lookup_request[unit]) begin
                lookup_valid = 1'b1;
                lookup_key = unit_lookup_key[unit];
                lookup_tag = 4'(unit);
            end
        end
        if (!lookup_valid && hint == HINT_LOOKUP) begin
            lookup_valid = 1'b1;
        end
        if (lookup_ready && lookup_valid) begin
            if (lookup_tag == 4'd8) begin
                hint_lookup_accept = 1'b1;
            end else begin
                unit_lookup_accept[lookup_tag[2:0]] = 1'b1;
            end
        end
    end

    // share the release port with the walker
    always_comb begin
        release_valid = 1'b0;
        release_loc = walker_release_loc;
        unit_release_accept = '0;
        walker_release_ready = 1'b0;
        for (int unit = 7; unit >= 0; unit--) begin
            if (unit_release_request[unit]) begin
                release_valid = 1'b1;
                release_loc = unit_release_loc[unit];
            end
        end
        if (!release_valid) begin
            release_valid = walker_release_valid;
            walker_release_ready = release_ready;
        end else begin
            for (int unit = 0; unit < 8; unit++) begin
                if (unit_release_request[unit] && release_ready && (unit_release_accept == '0)) begin
                    unit_release_accept[unit] = 1'b1;
                end
            end
        end
    end

    // count the prefetches queued in the walker, which starts one in a cycle
    // without a fetch
    assign prefetch_start = fetch_ready && !fetch_valid && (prefetch_queued != 3'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            prefetch_queued <= '0;
        end else if (prefetch_valid && !prefetch_start) begin
            prefetch_queued <= prefetch_queued + 3'd1;
        end else if (prefetch_start && !prefetch_valid) begin
            prefetch_queued <= prefetch_queued - 3'd1;
        end
    end

    // pick the next turn, leaving out the one presented
    always_comb begin
        fetch_waiting = {prefetch_queued != 3'd0, unit_fetch_request};
        fetch_active = fetch_waiting & ~fetch_choice;
        fetch_masked = fetch_active & fetch_above;
        fetch_seen_masked = 1'b0;
        fetch_seen_any = 1'b0;
        for (int i = 0; i < 9; i++) begin
            fetch_first_masked[i] = fetch_masked[i] && !fetch_seen_masked;
            fetch_first_any[i] = fetch_active[i] && !fetch_seen_any;
            fetch_seen_masked = fetch_seen_masked || fetch_masked[i];
            fetch_seen_any = fetch_seen_any || fetch_active[i];
        end
        fetch_pick = (|fetch_masked) ? fetch_first_masked : fetch_first_any;
        fetch_seen_pick = 1'b0;
        for (int i = 0; i < 9; i++) begin
            fetch_next_above[i] = fetch_seen_pick;
            fetch_seen_pick = fetch_seen_pick || fetch_pick[i];
        end
    end

    // present the chosen turn from registers until the walker takes it
    // The walker also starts a prefetch when nothing is presented, for example
    // in the first cycle of a request. That start counts as the prefetches'
    // turn, so the next pick starts again from the OUT stream of link 0.
    assign fetch_free = !(|fetch_choice) || fetch_ready;
    assign prefetch_unturned = prefetch_start && !fetch_choice[8];

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_choice <= '0;
            fetch_above <= '0;
        end else if (prefetch_unturned) begin
            fetch_choice <= '0;
            fetch_above <= '0;
        end else if (fetch_free) begin
            fetch_choice <= fetch_pick;
            if (|fetch_active) begin
                fetch_above <= fetch_next_above;
            end
        end
    end

    // drive the chosen unit's fields; the prefetches' turn presents nothing
    always_comb begin
        fetch_valid = |(fetch_choice[7:0] & unit_fetch_request);
        fetch_tag = 3'd0;
        fetch_address = '0;
        fetch_offset = '0;
        fetch_cycle = 1'b0;
        fetch_key = '0;
        for (int unit = 0; unit < 8; unit++) begin
            if (fetch_choice[unit]) begin
                fetch_tag = fetch_tag | 3'(unit);
                fetch_address = fetch_address | unit_fetch_address[unit];
                fetch_offset = fetch_offset | unit_fetch_offset[unit];
                fetch_cycle = fetch_cycle | unit_fetch_cycle[unit];
                fetch_key = fetch_key | unit_lookup_key[unit];
            end
        end
        unit_fetch_accept = fetch_choice[7:0] & unit_fetch_request & {8{fetch_ready}};
    end

    // share the walker's dequeue-state port
    always_comb begin
        ds_write_valid = 1'b0;
        ds_write_loc = unit_ds_loc[0];
        ds_write_data = unit_ds_data[0];
        unit_ds_accept = '0;
        for (int unit = 7; unit >= 0; unit--) begin
            if (unit_ds_request[unit]) begin
                ds_write_valid = 1'b1;
                ds_write_loc = unit_ds_loc[unit];
                ds_write_data = unit_ds_data[unit];
            end
        end
        for (int unit = 0; unit < 8; unit++) begin
            if (unit_ds_request[unit] && ds_write_ready && (unit_ds_accept == '0)) begin
                unit_ds_accept[unit] = 1'b1;
            end
        end
    end

    // share the event writer
    always_comb begin
        event_valid = 1'b0;
        event_trb = unit_event_trb[0];
        event_stream = unit_event_key[0][15:0];
        event_endpoint = unit_event_key[0][20:16];
        event_residual = unit_event_residual[0];
        event_code = unit_event_code[0];
        unit_event_accept = '0;
        for (int unit = 7; unit >= 0; unit--) begin
            if (unit_event_request[unit]) begin
                event_valid = 1'b1;
                event_trb = unit_event_trb[unit];
                event_stream = unit_event_key[unit][15:0];
                event_endpoint = unit_event_key[unit][20:16];
                event_residual = unit_event_residual[unit];
                event_code = unit_event_code[unit];
            end
        end
        for (int unit = 0; unit < 8; unit++) begin
            if (unit_event_request[unit] && event_ready && (unit_event_accept == '0)) begin
                unit_event_accept[unit] = 1'b1;
            end
        end
    end

    // allow one burst per link, spaced after the last one finishes
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            read_go[link] = 1'b0;
            write_go[link] = 1'b0;
            if (gate_hold_read[link]) begin
                read_go[link] = out_burst_request[link];
            end else if (gate_hold_write[link]) begin
                write_go[link] = in_write_request[link];
            end else if (!gate_busy[link] && !link_ar_held[link]) begin
                if (in_write_request[link] && (gate_since[link] >= 3'(WRITE_GAP)) && (gate_prefer_write[link] || !out_burst_request[link])) begin
                    write_go[link] = 1'b1;
                end else if (out_burst_request[link] && (gate_since[link] >= 3'(READ_GAP))) begin
                    read_go[link] = 1'b1;
                end
            end
        end
    end

    // count a start held by the table as in flight, since the table presents
    // it even if its unit withdraws the request during a link reset
    assign link_in_flight = gate_busy | gate_hold_read | gate_hold_write | link_ar_held;
    assign link_ar_request = read_go;
    assign rx_write_valid = write_go;

    always_ff @(posedge clk) begin
        if (reset) begin
            gate_busy <= '0;
            gate_since <= '1;
            gate_prefer_write <= '0;
            gate_hold_read <= '0;
            gate_hold_write <= '0;
        end else begin
            for (int link = 0; link < 4; link++) begin
                gate_hold_read[link] <= read_go[link] && !link_ar_taken[link];
                gate_hold_write[link] <= write_go[link] && !rx_write_ready[link];
                if (link_ar_taken[link] || (write_go[link] && rx_write_ready[link])) begin
                    gate_busy[link] <= 1'b1;
                    gate_prefer_write[link] <= link_ar_taken[link];
                end else if (fabric_done[link]) begin
                    gate_busy[link] <= 1'b0;
                end
                if (gate_busy[link] || fabric_done[link]) begin
                    gate_since[link] <= 3'd0;
                end else if (gate_since[link] != 3'd7) begin
                    gate_since[link] <= gate_since[link] + 3'd1;
                end
            end
        end
    end

    for (genvar link = 0; link < 4; link++) begin : g_bursts
        assign link_ar_address[link] = out_burst_address[link];
        assign link_ar_length[link] = out_burst_length[link];
    end

    // take doorbells in order
    assign doorbell_ready = (doorbell_count != 4'd8) && init_done;
    assign doorbell_push = doorbell_valid && doorbell_ready;
    assign doorbell_head = doorbell_entry[0];
    assign doorbell_link = ep_link[doorbell_head[20:16]];

    always_ff @(posedge clk) begin
        if (reset) begin
            doorbell_count <= '0;
        end else begin
            doorbell_count <= doorbell_count + {3'd0, doorbell_push} - {3'd0, doorbell_pop};
        end
        for (int i = 0; i < 8; i++) begin
            if (doorbell_pop) begin
                if (i < 7) begin
                    doorbell_entry[i] <= doorbell_entry[i + 1];
                end
                if (doorbell_push && (4'(i) == doorbell_count - 4'd1)) begin
                    doorbell_entry[i] <= {doorbell_endpoint, doorbell_stream};
                end
            end else if (doorbell_push && (4'(i) == doorbell_count)) begin
                doorbell_entry[i] <= {doorbell_endpoint, doorbell_stream};
            end
        end
    end

    // mark a TRB fetch of the stream that may have missed the new TRBs
    assign mark_valid = doorbell_push;
    assign mark_key = {doorbell_endpoint, doorbell_stream};

    // send one PRIME per doorbell; a link in reset drops it
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            prime_request[link] = (doorbell_count != 4'd0) && (doorbell_link == 2'(link)) && !port_reset;
        end
        doorbell_pop = (|prime_accept) || ((doorbell_count != 4'd0) && port_reset);
    end

    // share each link's command port, IN unit first, keeping an offered
    // command until taken
    // An IN command withdraws an offered OUT DP, which the port offers again
    // after it. The port offers nothing in the cycle of the withdrawal, since
    // the sender judges a DP from the cycle before. The IN unit sends at most
    // one command per packet that it receives, so OUT keeps its rate.
    for (genvar link = 0; link < 4; link++) begin : g_commands
        always_comb begin
            cmd_yield[link] = cmd_held[link] && (cmd_held_source[link] == 2'd0) && unit_cmd_request[link + 4];
            if (cmd_yield[link]) begin
                cmd_source[link] = 2'd3;
            end else if (cmd_held[link]) begin
                cmd_source[link] = cmd_held_source[link];
            end else if (unit_cmd_request[link + 4]) begin
                cmd_source[link] = 2'd1;
            end else if (unit_cmd_request[link]) begin
                cmd_source[link] = 2'd0;
            end else begin
                cmd_source[link] = 2'd2;
            end
            unit_cmd_accept[link] = 1'b0;
            unit_cmd_accept[link + 4] = 1'b0;
            prime_accept[link] = 1'b0;
            tx_cmd_data[link] = 1'b0;
            tx_cmd_slot[link] = out_cmd_slot[link];
            case (cmd_source[link])
                2'd0: begin
                    tx_cmd_valid[link] = unit_cmd_request[link];
                    tx_cmd_header[link] = unit_cmd_header[link];
                    tx_cmd_data[link] = out_cmd_data[link];
                    unit_cmd_accept[link] = tx_cmd_ready[link];
                end
                2'd1: begin
                    tx_cmd_valid[link] = unit_cmd_request[link + 4];
                    tx_cmd_header[link] = unit_cmd_header[link + 4];
                    unit_cmd_accept[link + 4] = tx_cmd_ready[link];
                end
                2'd3: begin
                    tx_cmd_valid[link] = 1'b0;
                    tx_cmd_header[link] = unit_cmd_header[link + 4];
                end
                default: begin
                    tx_cmd_valid[link] = prime_request[link];
                    tx_cmd_header[link] = prime_header;
                    prime_accept[link] = prime_request[link] && tx_cmd_ready[link];
                end
            endcase
        end
    end

    // form the PRIME of the oldest doorbell
    always_comb begin
        prime_header = '0;
        prime_header[31:28] = 4'd5;
        prime_header[27:24] = ep_device_ep[doorbell_head[20:16]];
        prime_header[23] = ep_dir_in[doorbell_head[20:16]];
        prime_header[15:0] = doorbell_head[15:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_held <= '0;
        end else begin
            for (int link = 0; link < 4; link++) begin
                cmd_held[link] <= tx_cmd_valid[link] && !tx_cmd_ready[link];
                cmd_held_source[link] <= cmd_source[link];
            end
        end
    end

    // look up doorbell streams to prefetch their TRBs, dropping hints when full
    assign hint_push = doorbell_push && (hint_count != 3'd4);

    always_ff @(posedge clk) begin
        if (reset) begin
            hint <= HINT_IDLE;
            hint_count <= '0;
        end else begin
            hint_count <= hint_count + {2'd0, hint_push} - {2'd0, hint_pop};
            case (hint)
                HINT_IDLE: begin
                    if (hint_count != 3'd0 && prefetch_space) begin
                        hint <= HINT_LOOKUP;
                    end
                end
                HINT_LOOKUP: begin
                    if (hint_lookup_accept) begin
                        hint <= HINT_RESULT;
                    end
                end
                HINT_RESULT: begin
                    if (result_valid && result_tag == 4'd8) begin
                        if (result_status == STATUS_RETRY) begin
                            hint <= HINT_BACKOFF;
                        end else begin
                            hint <= HINT_IDLE;
                        end
                    end
                end
                HINT_BACKOFF: begin
                    if (hint_backoff == 5'd0) begin
                        hint <= HINT_LOOKUP;
                    end
                end
                default: begin
                    hint <= HINT_IDLE;
                end
            endcase
        end
        if (hint == HINT_RESULT) begin
            hint_backoff <= 5'd16;
        end else if (hint_backoff != 5'd0) begin
            hint_backoff <= hint_backoff - 5'd1;
        end
        for (int i = 0; i < 4; i++) begin
            if (hint_pop) begin
                if (i < 3) begin
                    hint_entry[i] <= hint_entry[i + 1];
                end
                if (hint_push && (3'(i) == hint_count - 3'd1)) begin
                    hint_entry[i] <= {doorbell_endpoint, doorbell_stream};
                end
            end else if (hint_push && (3'(i) == hint_count)) begin
                hint_entry[i] <= {doorbell_endpoint, doorbell_stream};
            end
        end
    end

    assign hint_pop = (hint == HINT_RESULT) && result_valid && (result_tag == 4'd8) && (result_status != STATUS_RETRY);
    assign prefetch_valid = hint_pop && (result_status == STATUS_HIT);
    assign prefetch_loc = result_loc;
    assign prefetch_key = hint_entry[0];

    assign unused_in_nump = ^unit_select_nump[7:4];

    // keep the links in reset until every selected stream is rewound and reported
    assign port_abort_busy = port_reset && (unit_idle != 8'hFF);

endmodule
