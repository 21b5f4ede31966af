// IN transfer state of one link

module in_transfer (
    input  logic            clk,
    input  logic            reset,
    input  logic            abort_request,

    // selection and device packets
    input  logic            select_valid,
    input  logic [4:0]      select_endpoint,
    input  logic [15:0]     select_stream,
    input  logic [4:0]      select_seq,
    input  logic [3:0]      select_device_ep,
    input  logic            stop_valid,
    input  logic            doorbell_valid,
    input  logic            dp_valid,
    output logic            dp_ready,
    input  logic [4:0]      dp_seq,
    input  logic [10:0]     dp_length,
    input  logic            dp_stored,
    input  logic            dp_slot,
    input  logic            dp_error,

    output logic            idle,
    output logic            selected,
    output logic            switching,
    output logic [4:0]      endpoint,
    output logic [15:0]     stream,

    // context cache
    output logic            lookup_request,
    output logic [20:0]     lookup_key,
    input  logic            lookup_accept,
    input  logic            result_valid,
    input  logic [1:0]      result_status,
    input  logic [7:0]      result_loc,
    output logic            release_request,
    output logic [7:0]      release_loc,
    input  logic            release_accept,

    // ring walker
    input  logic            fast_done,
    input  logic [61:0]     fast_position,
    input  logic            fast_trb_valid,
    input  logic [47:0]     fast_address,
    input  logic [16:0]     fast_remaining,
    input  logic            fast_ioc,
    output logic            fetch_request,
    output logic [47:4]     fetch_address,
    output logic [16:0]     fetch_offset,
    output logic            fetch_cycle,
    input  logic            fetch_accept,
    input  logic            fetch_done,
    input  logic            fetch_done_owned,
    input  logic            fetch_done_error,
    input  logic [47:4]     fetch_done_address,
    input  logic            fetch_done_cycle,
    input  logic [47:0]     fetch_done_data_address,
    input  logic [16:0]     fetch_done_remaining,
    input  logic            fetch_done_ioc,
    output logic            ds_write_request,
    output logic [7:0]      ds_write_loc,
    output logic [63:0]     ds_write_data,
    input  logic            ds_write_accept,

    // write bursts through the link's burst gate
    output logic            write_request,
    input  logic            write_accept,
    output logic            aw_request,
    output logic [47:0]     aw_address,
    output logic [7:0]      aw_length,
    input  logic            aw_accept,
    input  logic            link_burst_busy,
    input  logic            b_done,

    // port engine
    output logic            rx_write_slot,
    output logic [9:0]      rx_write_offset,
    output logic [8:0]      rx_write_length,
    output logic [3:0]      rx_write_align,
    output logic            rx_release_valid,
    output logic            rx_release_slot,
    input  logic [1:0]      rx_free_slots,
    output logic            cmd_request,
    output logic [95:0]     cmd_header,
    input  logic            cmd_accept,

    // events
    output logic            event_request,
    output logic [47:0]     event_trb,
    output logic [23:0]     event_residual,
    output logic [7:0]      event_code,
    input  logic            event_accept
);

    localparam logic [1:0] STATUS_HIT = 2'd0;
    localparam logic [1:0] STATUS_INVALID = 2'd1;

    typedef enum logic [4:0] {
        IDLE,
        LOOKUP,
        RESULT,
        BACKOFF,
        FAST,
        FETCH,
        FETCH_WAIT,
        SKIP,
        GRANT,
        WAIT_DP,
        SIZE,
        LENGTH,
        CLAIM,
        ADDRESS,
        SETTLE,
        RELEASE,
        ADVANCE,
        COMPLETE,
        FINISH,
        LOCATE,
        LOCATE_WAIT,
        STOPPED,
        INVALID,
        SAVE,
        FREE
    } main_t;

    main_t          main;
    logic [3:0]     backoff;
    logic [7:0]     loc;
    logic [3:0]     device_ep;
    logic           abort_seen;
    logic           stop_pending;
    logic           selection_hit;
    logic           fetch_doorbell;
    logic           moved;
    logic           retry;
    logic           ack_owed;
    logic           early_owed;
    logic           early_done;
    logic [4:0]     early_seq;
    logic           early_window;
    logic           early_offer;
    logic [16:0]    stop_residual;

    // position and current TRB
    logic [47:4]    position_address;
    logic [16:0]    position_offset;
    logic           position_cycle;
    logic [47:0]    current_address;
    logic [16:0]    current_remaining;
    logic           current_ioc;
    logic [4:0]     expected_seq;
    logic [4:0]     grant_end;
    logic [4:0]     grant_room;
    logic [4:0]     grant_rest;
    logic [4:0]     grant_sum;
    logic [4:0]     ack_nump;
    logic [47:4]    next_trb;
    logic [16:0]    written_left;

    // DP being written
    logic           held_slot;
    logic           held_short;
    logic           trb_filled;
    logic [10:0]    write_total;
    logic [10:0]    write_left;
    logic [47:0]    write_address;
    logic [9:0]     slot_offset;
    logic [8:0]     burst_bytes;
    logic [3:0]     burst_beats;
    logic           trb_done;
    logic           need_event;
    logic           pending_short;
    logic [23:0]    pending_residual;
    logic [47:4]    pending_trb;

    // outstanding write responses
    logic [4:0]     writes_open;

    // next DP, held while the current one is written
    logic           next_valid;
    logic           accepting;
    logic           next_take;
    logic [4:0]     next_seq;
    logic [10:0]    next_length;
    logic           next_stored;
    logic           next_slot;
    logic           next_error;
    logic           next_inside;
    logic           next_refused;

    assign endpoint = lookup_key[20:16];
    assign stream = lookup_key[15:0];
    assign idle = (main == IDLE);
    assign selected = (main != IDLE);
    assign switching = (main == LOCATE) || (main == LOCATE_WAIT) || (main == STOPPED) || (main == SAVE) || (main == FREE)
        || (stop_pending && main != IDLE);

    // walk the selection, the DPs and the deselection
    always_ff @(posedge clk) begin
        if (reset) begin
            main <= IDLE;
            abort_seen <= 1'b0;
            stop_pending <= 1'b0;
        end else begin
            if (abort_request) begin
                abort_seen <= 1'b1;
            end
            if (stop_valid && main != IDLE) begin
                stop_pending <= 1'b1;
            end
            case (main)
                IDLE: begin
                    abort_seen <= 1'b0;
                    stop_pending <= 1'b0;
                    if (select_valid && !abort_request) begin
                        main <= LOOKUP;
                    end
                end
                LOOKUP: begin
                    if (abort_request || abort_seen) begin
                        main <= IDLE;
                    end else if (lookup_accept) begin
                        main <= RESULT;
                    end
                end
                RESULT: begin
                    if (result_valid) begin
                        if (result_status == STATUS_HIT) begin
                            if ((abort_request || abort_seen)) begin
                                main <= FREE;
                            end else begin
                                main <= FAST;
                            end
                        end else if (result_status == STATUS_INVALID) begin
                            if ((abort_request || abort_seen)) begin
                                main <= IDLE;
                            end else begin
                                main <= INVALID;
                            end
                        end else begin
                            if ((abort_request || abort_seen)) begin
                                main <= IDLE;
                            end else begin
                                main <= BACKOFF;
                            end
                        end
                    end
                end
                BACKOFF: begin
                    if (abort_request || abort_seen) begin
                        main <= IDLE;
                    end else if (backoff == 4'd0) begin
                        main <= LOOKUP;
                    end
                end
                FAST: begin
                    if (fast_done) begin
                        if (fast_trb_valid) begin
                            main <= GRANT;
                        end else begin
                            main <= FETCH;
                        end
                    end
                end
                FETCH: begin
                    if (fetch_accept) begin
                        main <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    if (fetch_done) begin
                        if (abort_request || abort_seen) begin
                            main <= STOPPED;
                        end else if (fetch_done_error) begin
                            main <= SKIP;
                        end else if (fetch_done_owned && (early_done || (cmd_request && cmd_accept))) begin
                            main <= WAIT_DP;
                        end else if (fetch_done_owned) begin
                            main <= GRANT;
                        end else if (fetch_doorbell || doorbell_valid) begin
                            // a doorbell since the fetch was taken may have posted the TRB found missing
                            main <= FETCH;
                        end else begin
                            main <= FINISH;
                        end
                    end
                end
                GRANT: begin
                    if (abort_request || abort_seen) begin
                        main <= LOCATE;
                    end else if (stop_pending) begin
                        main <= WAIT_DP;
                    end else if (cmd_accept) begin
                        main <= WAIT_DP;
                    end
                end
                WAIT_DP: begin
                    if (abort_request || abort_seen) begin
                        main <= LOCATE;
                    end else if (next_valid) begin
                        if (next_refused) begin
                            main <= GRANT;
                        end else if (next_seq == expected_seq) begin
                            main <= SIZE;
                        end
                    end else if (stop_pending) begin
                        main <= SAVE;
                    end
                end
                SIZE: begin
                    main <= LENGTH;
                end
                LENGTH: begin
                    main <= CLAIM;
                end
                CLAIM: begin
                    if (abort_request || abort_seen) begin
                        main <= SETTLE;
                    end else if (write_accept) begin
                        main <= ADDRESS;
                    end
                end
                ADDRESS: begin
                    if (aw_accept) begin
                        if (write_left == {2'b00, burst_bytes}) begin
                            main <= SETTLE;
                        end else begin
                            main <= SIZE;
                        end
                    end
                end
                SETTLE: begin
                    if (!link_burst_busy) begin
                        main <= RELEASE;
                    end
                end
                RELEASE: begin
                    if ((abort_request || abort_seen) && !early_done) begin
                        main <= LOCATE;
                    end else begin
                        main <= ADVANCE;
                    end
                end
                ADVANCE: begin
                    if (trb_done) begin
                        main <= COMPLETE;
                    end else if (early_done || (cmd_request && cmd_accept)) begin
                        main <= WAIT_DP;
                    end else begin
                        main <= GRANT;
                    end
                end
                COMPLETE: begin
                    if (!need_event || (event_accept && writes_open == 5'd0)) begin
                        main <= FETCH;
                    end
                end
                SKIP: begin
                    if (event_accept) begin
                        main <= FETCH;
                    end
                end
                FINISH: begin
                    if (abort_request || abort_seen) begin
                        if (selection_hit) begin
                            main <= LOCATE;
                        end else begin
                            main <= IDLE;
                        end
                    end else if (cmd_accept && !ack_owed) begin
                        if (selection_hit) begin
                            main <= SAVE;
                        end else begin
                            main <= IDLE;
                        end
                    end else if (doorbell_valid && selection_hit) begin
                        main <= FETCH;
                    end
                end
                LOCATE: begin
                    if (fetch_accept) begin
                        main <= LOCATE_WAIT;
                    end
                end
                LOCATE_WAIT: begin
                    if (fetch_done) begin
                        main <= STOPPED;
                    end
                end
                STOPPED: begin
                    if (event_accept) begin
                        main <= SAVE;
                    end
                end
                INVALID: begin
                    if (event_accept) begin
                        main <= FINISH;
                    end
                end
                SAVE: begin
                    if (ds_write_accept || !moved) begin
                        main <= FREE;
                    end
                end
                FREE: begin
                    if (release_accept) begin
                        main <= IDLE;
                    end
                end
                default: begin
                    main <= IDLE;
                end
            endcase
        end
    end

    // keep a doorbell for the stream from the fetch's acceptance to its result;
    // the walker fetches again only for one seen before it checks the TRB
    always_ff @(posedge clk) begin
        if (reset || main != FETCH_WAIT || fetch_done) begin
            fetch_doorbell <= 1'b0;
        end else if (doorbell_valid) begin
            fetch_doorbell <= 1'b1;
        end
    end

    // hold the selection
    always_ff @(posedge clk) begin
        if (main == IDLE && select_valid) begin
            lookup_key <= {select_endpoint, select_stream};
            device_ep <= select_device_ep;
        end
        if (main == RESULT && result_valid) begin
            loc <= result_loc;
        end
        if (main == IDLE) begin
            selection_hit <= 1'b0;
        end else if (main == FAST) begin
            selection_hit <= 1'b1;
        end

        // owe an ACK for every accepted DP until one is sent
        if (main == IDLE || (cmd_request && cmd_accept)) begin
            ack_owed <= 1'b0;
        end else if (main == ADVANCE && !early_done) begin
            ack_owed <= 1'b1;
        end

        // owe the next ACK from the take of a DP of 1,024 bytes
        // It is offered once the DP's last burst has started and stays owed
        // while the next TRB is fetched; GRANT or FINISH send it if it is
        // still owed then.
        if (main == IDLE || main == WAIT_DP) begin
            early_owed <= (main == WAIT_DP) && next_valid && !next_refused && (next_seq == expected_seq)
                && (next_length == 11'd1024);
            early_done <= 1'b0;
            early_seq <= next_seq + 5'd1;
        end else if (early_window && cmd_request && cmd_accept) begin
            early_owed <= 1'b0;
            early_done <= 1'b1;
        end else if (!early_window || (main == ADVANCE && !trb_done)) begin
            early_owed <= 1'b0;
        end

        // take the residual of the TRB at the position for a stopped event
        if ((main == FETCH_WAIT || main == LOCATE_WAIT) && fetch_done) begin
            stop_residual <= (fetch_done_owned && !fetch_done_error) ? fetch_done_remaining : 17'd0;
        end

        if (main == RESULT) begin
            backoff <= 4'd8;
        end else if (backoff != 4'd0) begin
            backoff <= backoff - 4'd1;
        end
    end

    // keep the position and the TRB at it
    assign next_trb = position_address + 44'd1;
    assign written_left = current_remaining - {6'd0, write_total};
    assign trb_filled = ({6'd0, write_total} == current_remaining);

    always_ff @(posedge clk) begin
        case (main)
            IDLE: begin
                if (select_valid) begin
                    expected_seq <= select_seq;
                end
            end
            FAST: begin
                position_address <= fast_position[43:0];
                position_offset <= fast_position[60:44];
                position_cycle <= fast_position[61];
                current_address <= fast_address;
                current_remaining <= fast_remaining;
                current_ioc <= fast_ioc;
                moved <= 1'b0;
                retry <= 1'b0;
            end
            FETCH_WAIT, LOCATE_WAIT: begin
                if (fetch_done) begin
                    position_address <= fetch_done_address;
                    position_cycle <= fetch_done_cycle;
                    if (fetch_done_address != position_address) begin
                        position_offset <= 17'd0;
                        moved <= 1'b1;
                    end
                    current_address <= fetch_done_data_address;
                    current_remaining <= fetch_done_remaining;
                    current_ioc <= fetch_done_ioc;
                end
            end
            SKIP: begin
                if (event_accept) begin
                    position_address <= next_trb;
                    position_offset <= 17'd0;
                    moved <= 1'b1;
                end
            end
            GRANT: begin
                if (cmd_accept) begin
                    retry <= 1'b0;
                end
            end
            WAIT_DP: begin
                if (next_valid) begin
                    retry <= next_refused;
                end
            end
            ADVANCE: begin
                moved <= 1'b1;
                expected_seq <= expected_seq + 5'd1;
                current_address <= current_address + {37'd0, write_total};
                current_remaining <= written_left;
                if (trb_done) begin
                    position_address <= next_trb;
                    position_offset <= 17'd0;
                end else begin
                    position_offset <= position_offset + {6'd0, write_total};
                end
            end
            default: begin
            end
        endcase
    end

    // split the accepted payload into bursts that end at 256-byte boundaries
    always_ff @(posedge clk) begin
        if (main == WAIT_DP && next_valid) begin
            held_slot <= next_slot;
            held_short <= (next_length != 11'd1024);
            write_address <= current_address;
            slot_offset <= 10'd0;
            if ({6'd0, next_length} > current_remaining) begin
                write_total <= current_remaining[10:0];
                write_left <= current_remaining[10:0];
            end else begin
                write_total <= next_length;
                write_left <= next_length;
            end
        end
        if (main == SIZE) begin
            if (write_left > (11'd256 - {3'd0, write_address[7:0]})) begin
                burst_bytes <= 9'd256 - {1'b0, write_address[7:0]};
            end else begin
                burst_bytes <= write_left[8:0];
            end
        end
        if (main == LENGTH) begin
            burst_beats <= 4'((({5'd0, write_address[3:0]} + burst_bytes - 9'd1) >> 4));
        end
        if (main == ADDRESS && aw_accept) begin
            write_address <= write_address + {39'd0, burst_bytes};
            write_left <= write_left - {2'b00, burst_bytes};
            slot_offset <= slot_offset + {1'b0, burst_bytes};
        end
        // end the TRB as short only when the DP leaves bytes of it unwritten
        if (main == RELEASE) begin
            trb_done <= held_short || trb_filled;
            need_event <= (held_short && !trb_filled) || (current_ioc && trb_filled);
            pending_short <= held_short && !trb_filled;
            pending_residual <= {7'd0, written_left};
            pending_trb <= position_address;
        end
    end

    // count write responses still owed
    always_ff @(posedge clk) begin
        if (reset) begin
            writes_open <= '0;
        end else begin
            writes_open <= writes_open + {4'd0, main == ADDRESS && aw_accept} - {4'd0, b_done};
        end
    end

    // keep the end of the grant, empty at a selection and never moved back
    assign grant_room = grant_end - expected_seq;

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_end <= 5'd0;
        end else if (main == IDLE && select_valid) begin
            grant_end <= select_seq;
        end else if ((main == GRANT || early_window) && cmd_request && cmd_accept) begin
            grant_end <= cmd_header[36:32] + ack_nump;
        end
    end

    // register the rest of the grant for the next ACK
    // An ACK sent while its DP is written counts from the DP after it, and the
    // buffer being written counts as free until RELEASE frees it, so the two
    // cancel up to RELEASE. RELEASE and ADVANCE take one DP off the rest for
    // the cycle after them, when the buffer is free or expected_seq has moved.
    always_ff @(posedge clk) begin
        if (main == RELEASE || main == ADVANCE) begin
            grant_rest <= grant_room - 5'd1;
        end else begin
            grant_rest <= grant_room;
        end
    end

    // restate the rest of the grant in every ACK, and add the free buffers
    // Every DP before the ACK's number has left its buffer or is being
    // written, so the two buffers are there for the two DPs from that number.
    assign grant_sum = grant_rest + {3'd0, rx_free_slots};
    assign ack_nump = (grant_sum > 5'd2) ? 5'd2 : grant_sum;

    // hold one more DP, so the link's stage is free for other packets while a
    // DP is written; two receive slots bound the DPs that can arrive
    assign accepting = (main != IDLE) && (main != FINISH) && (main != STOPPED) && (main != INVALID) && (main != SAVE) && (main != FREE);
    assign dp_ready = !next_valid && !abort_request && !abort_seen && !stop_pending && accepting;
    assign next_take = (main == WAIT_DP) && next_valid && !abort_request && !abort_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else if (dp_valid && dp_ready) begin
            next_valid <= 1'b1;
        end else if (next_take || main == IDLE) begin
            next_valid <= 1'b0;
        end
        if (dp_valid && dp_ready) begin
            next_seq <= dp_seq;
            next_length <= dp_length;
            next_stored <= dp_stored;
            next_slot <= dp_slot;
            next_error <= dp_error;
            next_inside <= (dp_seq - expected_seq) < grant_room;
        end
    end

    // refuse a DP with the expected number that failed its CRC, has no slot,
    // or comes outside the grant; any other number is dropped unanswered
    assign next_refused = (next_seq == expected_seq) && (next_error || !next_stored || !next_inside);

    assign early_window = (main == SIZE) || (main == LENGTH) || (main == CLAIM) || (main == ADDRESS) || early_offer;

    // offer it only once every burst of the DP has started
    // A link reset then keeps each DP that it has acknowledged, since such a
    // DP is written in full and advanced (RELEASE goes on to ADVANCE).
    assign early_offer = (main == SETTLE) || (main == RELEASE) || (main == ADVANCE) || (main == COMPLETE) || (main == FETCH)
        || (main == FETCH_WAIT) || (main == SKIP);

    assign write_request = (main == CLAIM) && !abort_request && !abort_seen;
    assign rx_write_slot = held_slot;
    assign rx_write_offset = slot_offset;
    assign rx_write_length = burst_bytes;
    assign rx_write_align = write_address[3:0];
    assign aw_request = (main == ADDRESS);
    assign aw_address = {write_address[47:4], 4'h0};
    assign aw_length = {4'd0, burst_beats};

    // free a receive slot after its last burst, when its DP is refused, or
    // when the unit goes idle with a DP still held
    always_comb begin
        rx_release_valid = 1'b0;
        rx_release_slot = held_slot;
        if (main == RELEASE) begin
            rx_release_valid = 1'b1;
        end else if (next_take && next_stored && (next_error || !next_inside || next_seq != expected_seq)) begin
            rx_release_valid = 1'b1;
            rx_release_slot = next_slot;
        end else if (main == IDLE && next_valid && next_stored) begin
            rx_release_valid = 1'b1;
            rx_release_slot = next_slot;
        end
    end

    assign fetch_request = (main == FETCH) || (main == LOCATE);
    assign fetch_address = position_address;
    assign fetch_offset = position_offset;
    assign fetch_cycle = position_cycle;

    // ask for the next DP, or end the stream
    always_comb begin
        cmd_request = 1'b0;
        cmd_header = '0;
        cmd_header[27:24] = device_ep;
        cmd_header[23] = 1'b1;
        cmd_header[15:0] = lookup_key[15:0];
        if (main == GRANT && !stop_pending && !abort_request && !abort_seen) begin
            cmd_request = 1'b1;
            cmd_header[31:28] = 4'd2;
            cmd_header[36:32] = expected_seq;
            cmd_header[41:37] = ack_nump;
            cmd_header[42] = retry;
        end else if (early_offer && early_owed && !stop_pending && !abort_request && !abort_seen) begin
            cmd_request = 1'b1;
            cmd_header[31:28] = 4'd2;
            cmd_header[36:32] = early_seq;
            cmd_header[41:37] = ack_nump;
        end else if (main == FINISH && !abort_request && !abort_seen) begin
            cmd_request = 1'b1;
            if (ack_owed) begin
                cmd_header[31:28] = 4'd2;
                cmd_header[36:32] = expected_seq;
            end else begin
                cmd_header[31:28] = 4'd6;
            end
        end
    end

    // hand back a moved position, marked dirty, and the cache reference
    assign ds_write_request = (main == SAVE) && moved;
    assign ds_write_loc = loc;
    assign ds_write_data = {2'b01, position_cycle, position_offset, position_address};
    assign release_request = (main == FREE);
    assign release_loc = loc;
    assign lookup_request = (main == LOOKUP) && !abort_request && !abort_seen;

    // report completed TRBs once their data is written
    always_comb begin
        event_request = 1'b0;
        event_trb = {pending_trb, 4'h0};
        event_residual = pending_residual;
        event_code = pending_short ? 8'd13 : 8'd1;
        if (main == INVALID) begin
            event_request = 1'b1;
            event_trb = 48'd0;
            event_residual = 24'd0;
            event_code = 8'd34;
        end else if (main == STOPPED) begin
            event_request = 1'b1;
            event_trb = {position_address, 4'h0};
            event_residual = {7'd0, stop_residual};
            event_code = 8'd26;
        end else if (main == SKIP) begin
            event_request = 1'b1;
            event_trb = {position_address, 4'h0};
            event_residual = 24'd0;
            event_code = 8'd5;
        end else if (main == COMPLETE && need_event && writes_open == 5'd0) begin
            event_request = 1'b1;
        end
    end

endmodule
