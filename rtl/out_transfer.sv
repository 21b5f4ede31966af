// OUT transfer state of one link

module out_transfer (
    input  logic            clk,
    input  logic            reset,
    input  logic            abort_request,

    // selection and device packets
    input  logic            select_valid,
    input  logic [4:0]      select_endpoint,
    input  logic [15:0]     select_stream,
    input  logic [4:0]      select_nump,
    input  logic [4:0]      select_seq,
    input  logic [3:0]      select_device_ep,
    input  logic            stop_valid,
    input  logic            doorbell_valid,
    input  logic            ack_valid,
    input  logic [4:0]      ack_seq,
    input  logic [4:0]      ack_nump,
    input  logic            ack_retry,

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
    input  logic [10:0]     fast_dp_length,
    input  logic [3:0]      fast_first_length,
    input  logic [8:0]      fast_first_bytes,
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
    input  logic [10:0]     fetch_done_dp_length,
    input  logic [3:0]      fetch_done_first_length,
    input  logic [8:0]      fetch_done_first_bytes,
    output logic            ds_write_request,
    output logic [7:0]      ds_write_loc,
    output logic [63:0]     ds_write_data,
    input  logic            ds_write_accept,

    // read bursts through the link's burst gate
    output logic            burst_request,
    output logic [47:0]     burst_address,
    output logic [7:0]      burst_length,
    input  logic            burst_accept,
    input  logic            link_burst_busy,

    // port engine
    output logic            tx_fill_valid,
    input  logic            tx_fill_ready,
    output logic            tx_fill_slot,
    output logic [3:0]      tx_fill_offset,
    output logic [10:0]     tx_fill_length,
    input  logic            tx_filled,
    input  logic            tx_sent,
    input  logic            tx_sent_slot,
    output logic            tx_flush,
    output logic            cmd_request,
    output logic [95:0]     cmd_header,
    output logic            cmd_data,
    output logic            cmd_slot,
    input  logic            cmd_accept,

    // events
    output logic            event_request,
    output logic [47:0]     event_trb,
    output logic [23:0]     event_residual,
    output logic [7:0]      event_code,
    output logic [20:0]     event_key,
    input  logic            event_accept
);

    localparam logic [1:0] STATUS_HIT = 2'd0;
    localparam logic [1:0] STATUS_INVALID = 2'd1;

    localparam logic [1:0] SLOT_FREE = 2'd0;
    localparam logic [1:0] SLOT_FILLING = 2'd1;
    localparam logic [1:0] SLOT_FILLED = 2'd2;
    localparam logic [1:0] SLOT_SENDING = 2'd3;

    localparam logic [2:0] TRB_NEED = 3'd0;
    localparam logic [2:0] TRB_WAIT = 3'd1;
    localparam logic [2:0] TRB_VALID = 3'd2;
    localparam logic [2:0] TRB_NONE = 3'd3;
    localparam logic [2:0] TRB_ERROR = 3'd4;

    // register groups loaded at a DP start, and the acknowledged position with the events
    localparam int GROUP_READ = 0;
    localparam int GROUP_RECORD = 1;
    localparam int GROUP_SLOT = 2;
    localparam int GROUP_POSITION = 3;
    localparam int START_GROUPS = 4;
    localparam int GROUP_ACK = 4;

    // completion events owed, one for each DP that a start may leave unacknowledged
    localparam int OWED_DEPTH = 4;

    typedef enum logic [3:0] {
        IDLE,
        LOOKUP,
        RESULT,
        BACKOFF,
        FAST,
        RUN,
        DRAIN,
        FLUSH,
        LOCATE,
        LOCATE_WAIT,
        STOPPED,
        INVALID,
        FINISH,
        SAVE,
        FREE
    } main_t;

    main_t          main;
    main_t          main_next;
    logic [3:0]     backoff;
    logic [7:0]     loc;
    logic [3:0]     device_ep;
    logic           leave;
    logic           aborting;
    logic           stop_pending;
    logic           rewind_pending;
    logic           abort_seen;
    logic           selection_hit;

    // acknowledged position and credit
    logic [47:4]    ack_address;
    logic [16:0]    ack_offset;
    logic           ack_cycle;
    logic           moved;
    logic [4:0]     ack_next;
    logic [4:0]     event_next;
    logic [1:0]     ack_slot;
    logic           ack_step;
    logic [4:0]     credit_end;
    logic [4:0]     credit_left;
    logic           credit_open;
    logic [4:0]     next_seq;
    logic [4:0]     in_flight;

    // acknowledgement being applied, and the newest one waiting behind it
    logic           ack_busy;
    logic [4:0]     ack_target;
    logic           ack_rewind;
    logic           ack_event;
    logic           ack_held;
    logic [4:0]     held_seq;
    logic [2:0]     held_nump;
    logic           held_retry;
    logic           ack_take;
    logic           ack_keep;
    logic [4:0]     take_seq;
    logic [2:0]     take_nump;
    logic           take_retry;
    logic [4:0]     take_distance;
    logic [2:0]     valid_nump;

    // fetch position and current TRB
    logic [2:0]     trb_state;
    logic           fetch_doorbell;
    logic           skip_event;
    logic [47:4]    position_address;
    logic [16:0]    position_offset;
    logic           position_cycle;
    logic [47:0]    current_address;
    logic [16:0]    current_remaining;
    logic           current_ioc;
    logic [10:0]    dp_length;
    logic [8:0]     first_bytes;
    logic [3:0]     first_length;
    logic [2:0]     prepare;

    // DP records, indexed by sequence number
    logic [3:0][47:4] record_address;
    logic [3:0]     record_done;
    logic [3:0]     record_ioc;
    logic [3:0]     record_cycle;

    // DP being read
    logic           issuing;
    logic           fill_pending;
    logic [47:0]    read_address;
    logic [10:0]    read_left;
    logic [8:0]     read_bytes;
    logic [3:0]     read_length;
    logic [1:0]     read_step;

    // transmit slots
    logic [1:0][1:0] slot_state;
    logic [1:0][4:0] slot_seq;
    logic [1:0][10:0] slot_length;
    logic [1:0]     order;
    logic [1:0]     order_count;
    logic           filled_slot;
    logic           free_slot;
    logic           slot_available;

    // DP start, one copy for each group of registers that it loads
    logic [START_GROUPS-1:0] start;
    logic [GROUP_ACK:0] fast_copy;
    logic [GROUP_ACK:0] run_copy;
    logic           fast_take;
    logic           fast_ready;
    logic           run_ready;
    logic [16:0]    fast_next_offset;
    logic [16:0]    fast_left;
    logic           fast_trb_done;
    logic [47:4]    fast_next_trb;
    logic [16:0]    current_next_offset;
    logic [16:0]    current_left;
    logic           current_trb_done;
    logic [47:4]    current_next_trb;
    logic [47:0]    source_address;
    logic           source_ioc;
    logic [10:0]    source_dp_length;
    logic [8:0]     source_first_bytes;
    logic [3:0]     source_first_length;
    logic [47:4]    source_position;
    logic           source_cycle;
    logic           source_trb_done;
    logic           dp_command;
    logic [4:0]     start_seq;
    logic [4:0]     select_nump_held;
    logic [4:0]     select_seq_held;

    // completion events owed, in TRB order
    logic [OWED_DEPTH-1:0][47:4] owed_trb;
    logic [OWED_DEPTH-1:0][20:0] owed_key;
    logic [1:0]     owed_head;
    logic [1:0]     owed_tail;
    logic [2:0]     owed_count;
    logic           owed_valid;
    logic           owed_full;
    logic           owed_room;
    logic           owed_push;
    logic           owed_pop;

    assign endpoint = lookup_key[20:16];
    assign stream = lookup_key[15:0];
    assign idle = (main == IDLE);
    assign selected = (main != IDLE);
    assign switching = (main == DRAIN) || (main == FLUSH) || (main == LOCATE) || (main == LOCATE_WAIT) || (main == STOPPED)
        || (main == SAVE) || (main == FREE);
    assign in_flight = next_seq - ack_next;

    // allow a DP before the credit end and within the four DP records
    // The end is a sequence number, so an ACK limits the next start as soon
    // as it is taken, while ack_next still steps towards its seq.
    assign credit_left = credit_end - next_seq;
    assign credit_open = (credit_left != 5'd0) && !credit_left[4] && (in_flight[4:2] == 3'd0);

    // pick a free transmit slot
    always_comb begin
        free_slot = (slot_state[0] != SLOT_FREE);
        slot_available = (slot_state[0] == SLOT_FREE) || (slot_state[1] == SLOT_FREE);
        filled_slot = (slot_state[order[0]] == SLOT_FILLING) ? order[0] : order[1];
    end

    // form the next DP's sums from the selection read and from the current TRB
    // A DP takes the lesser of the TRB's remaining bytes and 1,024, so a DP that
    // leaves its TRB unfinished is exactly 1,024 bytes. The sums used after such
    // a DP add that constant, and the TRB is done at 1,024 bytes or fewer.
    always_comb begin
        fast_next_offset = fast_position[60:44] + 17'd1024;
        fast_left = fast_remaining - 17'd1024;
        fast_trb_done = (fast_remaining <= 17'd1024);
        fast_next_trb = fast_position[43:0] + 44'd1;
        current_next_offset = position_offset + 17'd1024;
        current_left = current_remaining - 17'd1024;
        current_trb_done = (current_remaining <= 17'd1024);
        current_next_trb = position_address + 44'd1;
    end

    // take the first DP straight from a selection read
    // Each field is picked by the FAST copy of the group that loads it, after
    // both sources' sums are formed, so the pick is the last step.
    always_comb begin
        source_address = fast_copy[GROUP_READ] ? fast_address : current_address;
        source_dp_length = fast_copy[GROUP_READ] ? fast_dp_length : dp_length;
        source_first_length = fast_copy[GROUP_READ] ? fast_first_length : first_length;
        source_first_bytes = fast_copy[GROUP_READ] ? fast_first_bytes : first_bytes;
        source_position = fast_copy[GROUP_RECORD] ? fast_position[43:0] : position_address;
        source_cycle = fast_copy[GROUP_RECORD] ? fast_position[61] : position_cycle;
        source_ioc = fast_copy[GROUP_RECORD] ? fast_ioc : current_ioc;
        source_trb_done = fast_copy[GROUP_RECORD] ? fast_trb_done : current_trb_done;
        start_seq = fast_copy[GROUP_SLOT] ? select_seq_held : next_seq;
    end

    // start a DP in FAST with credit from the selection, or in RUN with credit left
    // Each group ANDs its own copy of the state flags with the late terms, so
    // no one net carries the start to all of its several hundred loads.
    assign fast_take = fast_done && fast_trb_valid && !abort_request && !abort_seen;
    assign fast_ready = fast_take && slot_available && (select_nump_held != 5'd0) && (!owed_full || !fast_ioc);
    assign run_ready = (trb_state == TRB_VALID) && (prepare == 3'd0) && !issuing && slot_available
        && credit_open && (owed_room || !current_ioc) && !stop_pending && !rewind_pending && !abort_request && !abort_seen;

    always_comb begin
        for (int group = 0; group < START_GROUPS; group++) begin
            start[group] = (fast_copy[group] && fast_ready) || (run_copy[group] && run_ready);
        end
    end

    // pick the next selection, transfer or deselection step
    always_comb begin
        main_next = main;
        case (main)
            IDLE: begin
                if (select_valid && !abort_request) begin
                    main_next = LOOKUP;
                end
            end
            LOOKUP: begin
                if (abort_request || abort_seen) begin
                    main_next = IDLE;
                end else if (lookup_accept) begin
                    main_next = RESULT;
                end
            end
            RESULT: begin
                if (result_valid) begin
                    if (result_status == STATUS_HIT) begin
                        if (abort_request || abort_seen) begin
                            main_next = FREE;
                        end else begin
                            main_next = FAST;
                        end
                    end else if (result_status == STATUS_INVALID) begin
                        if ((abort_request || abort_seen)) begin
                            main_next = IDLE;
                        end else begin
                            main_next = INVALID;
                        end
                    end else begin
                        if ((abort_request || abort_seen)) begin
                            main_next = IDLE;
                        end else begin
                            main_next = BACKOFF;
                        end
                    end
                end
            end
            BACKOFF: begin
                if (abort_request || abort_seen) begin
                    main_next = IDLE;
                end else if (backoff == 4'd0) begin
                    main_next = LOOKUP;
                end
            end
            FAST: begin
                if (fast_done) begin
                    main_next = RUN;
                end
            end
            RUN: begin
                if (abort_request || abort_seen || stop_pending || rewind_pending) begin
                    main_next = DRAIN;
                end else if (trb_state == TRB_NONE && !doorbell_valid && !issuing && in_flight == 5'd0 && !ack_busy && !ack_held
                    && order_count == 2'd0) begin
                    // a doorbell now fetches again instead (below), so no END is offered after its PRIME
                    main_next = FINISH;
                end
            end
            DRAIN: begin
                if (!issuing && !link_burst_busy && !ack_busy && !ack_held && trb_state != TRB_WAIT && !burst_request
                    && (aborting || (slot_state[0] != SLOT_FILLING && slot_state[1] != SLOT_FILLING))) begin
                    main_next = FLUSH;
                end
            end
            FLUSH: begin
                if (leave) begin
                    if (aborting) begin
                        main_next = LOCATE;
                    end else begin
                        main_next = SAVE;
                    end
                end else begin
                    main_next = RUN;
                end
            end
            LOCATE: begin
                if (fetch_accept) begin
                    main_next = LOCATE_WAIT;
                end
            end
            LOCATE_WAIT: begin
                if (fetch_done) begin
                    main_next = STOPPED;
                end
            end
            STOPPED: begin
                if (event_accept && !owed_valid) begin
                    main_next = SAVE;
                end
            end
            INVALID: begin
                if (event_accept && !owed_valid) begin
                    main_next = FINISH;
                end
            end
            FINISH: begin
                if (abort_request || abort_seen) begin
                    if (selection_hit) begin
                        main_next = LOCATE;
                    end else begin
                        main_next = IDLE;
                    end
                end else if (cmd_accept || stop_pending) begin
                    if (selection_hit) begin
                        main_next = SAVE;
                    end else begin
                        main_next = IDLE;
                    end
                end else if (doorbell_valid && selection_hit) begin
                    main_next = RUN;
                end
            end
            SAVE: begin
                if (ds_write_accept || !moved) begin
                    main_next = FREE;
                end
            end
            FREE: begin
                if (release_accept) begin
                    main_next = IDLE;
                end
            end
            default: begin
                main_next = IDLE;
            end
        endcase
    end

    // walk the steps and keep the reasons for leaving the stream
    always_ff @(posedge clk) begin
        if (reset) begin
            main <= IDLE;
            stop_pending <= 1'b0;
            rewind_pending <= 1'b0;
            abort_seen <= 1'b0;
            aborting <= 1'b0;
        end else begin
            main <= main_next;
            if (abort_request) begin
                abort_seen <= 1'b1;
            end
            if (stop_valid && main != IDLE) begin
                stop_pending <= 1'b1;
            end
            if (ack_busy && ack_target == ack_next && ack_rewind) begin
                rewind_pending <= 1'b1;
            end
            if (main == IDLE) begin
                stop_pending <= 1'b0;
                rewind_pending <= 1'b0;
                abort_seen <= 1'b0;
                aborting <= 1'b0;
            end
            if (main == RUN) begin
                if (abort_request || abort_seen) begin
                    aborting <= 1'b1;
                    leave <= 1'b1;
                end else if (stop_pending) begin
                    leave <= 1'b1;
                end else if (rewind_pending) begin
                    leave <= 1'b0;
                end
            end
            if (main == DRAIN && abort_request) begin
                aborting <= 1'b1;
                leave <= 1'b1;
            end
            if (main == FLUSH) begin
                rewind_pending <= 1'b0;
            end
        end
    end

    // copy the FAST and RUN steps for each group of registers
    // The copies are kept apart in synthesis. Each drives its own group's
    // source picks and start term, which splits the load that the decoded
    // state and the start carried into chains of buffers.
    for (genvar group = 0; group <= GROUP_ACK; group++) begin : g_state_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                fast_copy[group] <= 1'b0;
                run_copy[group] <= 1'b0;
            end else begin
                fast_copy[group] <= (main_next == FAST);
                run_copy[group] <= (main_next == RUN);
            end
        end
    end

    // hold the selection
    always_ff @(posedge clk) begin
        if (main == IDLE && select_valid) begin
            lookup_key <= {select_endpoint, select_stream};
            device_ep <= select_device_ep;
            select_nump_held <= select_nump;
            select_seq_held <= select_seq;
        end
        if (main == RESULT && result_valid) begin
            loc <= result_loc;
        end
        if (main == IDLE) begin
            selection_hit <= 1'b0;
        end else if (main == FAST) begin
            selection_hit <= 1'b1;
        end
        if (main == RESULT) begin
            backoff <= 4'd8;
        end else if (backoff != 4'd0) begin
            backoff <= backoff - 4'd1;
        end
    end

    // take an ACK at once, and keep the newest one while another is applied
    // The link's receive stage never waits for this unit, since applying an
    // ACK can wait for room in the event ring. A retry is kept while the
    // newer ACK carries the same number, since the device took nothing since.
    // An ACK that arrives once the stream is deselected is dropped, since the
    // device sent it after its NRDY or ERDY, whose number it does not move.
    assign ack_take = !ack_busy && (ack_held || (ack_valid && !stop_pending)) && (main == RUN || main == DRAIN);
    assign ack_keep = ack_valid && !stop_pending && (ack_held || !ack_take) && (main == RUN || main == DRAIN || main == FLUSH);
    assign take_seq = ack_held ? held_seq : ack_seq;
    assign take_nump = ack_held ? held_nump : valid_nump;
    assign take_retry = ack_held ? held_retry : ack_retry;
    assign take_distance = take_seq - ack_next;
    assign valid_nump = (ack_nump > 5'd4) ? 3'd4 : ack_nump[2:0];

    always_ff @(posedge clk) begin
        if (reset || main == IDLE || (fast_copy[GROUP_ACK] && fast_done)) begin
            ack_held <= 1'b0;
        end else if (ack_keep) begin
            ack_held <= 1'b1;
        end else if (ack_take) begin
            ack_held <= 1'b0;
        end
        if (ack_keep) begin
            held_seq <= ack_seq;
            held_nump <= valid_nump;
            held_retry <= ack_retry || (held_retry && ack_held && !ack_take && (held_seq == ack_seq));
        end
    end

    // track the acknowledged position
    // An ACK up to four DPs ahead of the acknowledged number is applied, and
    // its seq and NUMP set the credit end. One further than the next DP to
    // start answers a copy, so it acknowledges every DP started, and the
    // copies that follow draw the device's next answers.
    always_ff @(posedge clk) begin
        if (reset) begin
            ack_busy <= 1'b0;
            ack_next <= 5'd0;
        end else begin
            if (fast_copy[GROUP_ACK] && fast_done) begin
                ack_address <= fast_position[43:0];
                ack_offset <= fast_position[60:44];
                ack_cycle <= fast_position[61];
                ack_next <= select_seq_held;
                credit_end <= select_seq_held + ((select_nump_held > 5'd4) ? 5'd4 : select_nump_held);
                moved <= 1'b0;
                ack_busy <= 1'b0;
            end else begin
                if (skip_event && event_accept) begin
                    ack_address <= current_next_trb;
                    ack_offset <= 17'd0;
                    ack_cycle <= position_cycle;
                    moved <= 1'b1;
                end
                if (ack_take && take_distance <= 5'd4) begin
                    ack_busy <= 1'b1;
                    ack_target <= (take_distance > in_flight) ? next_seq : take_seq;
                    credit_end <= take_seq + {2'd0, take_nump};
                    ack_rewind <= take_retry;
                end
                if (ack_busy) begin
                    if (ack_target == ack_next) begin
                        ack_busy <= 1'b0;
                    end else if (!ack_event || !owed_full) begin
                        ack_next <= ack_next + 5'd1;
                        moved <= 1'b1;
                        ack_cycle <= record_cycle[ack_slot];

                        // step the offset past a DP that leaves its TRB unfinished
                        // Such a DP is always 1,024 bytes and starts at the acknowledged
                        // offset, so its end offset is not recorded.
                        if (record_done[ack_slot]) begin
                            ack_address <= record_address[ack_slot] + 44'd1;
                            ack_offset <= 17'd0;
                        end else begin
                            ack_address <= record_address[ack_slot];
                            ack_offset <= ack_offset + 17'd1024;
                        end
                    end
                end
            end
        end
    end

    // report a TRB of another type once every DP before it is acknowledged,
    // so the events of the stream stay in TRB order
    assign skip_event = run_copy[GROUP_ACK] && (trb_state == TRB_ERROR) && (next_seq == event_next) && !ack_busy && !issuing
        && !owed_valid && !stop_pending && !rewind_pending && !abort_request && !abort_seen;

    assign ack_event = ack_busy && (ack_target != event_next) && record_done[event_next[1:0]] && record_ioc[event_next[1:0]];
    assign ack_step = ack_busy && (ack_target != ack_next) && (!ack_event || !owed_full);

    // queue the completion events of acknowledged TRBs
    // The acknowledged position moves on while the events wait for room in
    // the ring, so the unit can leave the stream and select another. A DP of
    // an IOC TRB starts only while the queue has room for the events of every
    // DP in flight, so an ACK never waits for the ring.
    assign owed_push = ack_step && ack_event;
    assign owed_pop = owed_valid && event_accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            owed_head <= 2'd0;
            owed_tail <= 2'd0;
            owed_count <= 3'd0;
            owed_valid <= 1'b0;
            owed_full <= 1'b0;
            owed_room <= 1'b1;
        end else begin
            if (owed_push) begin
                owed_trb[owed_tail] <= record_address[ack_slot];
                owed_key[owed_tail] <= lookup_key;
                owed_tail <= owed_tail + 2'd1;
            end
            if (owed_pop) begin
                owed_head <= owed_head + 2'd1;
            end
            owed_count <= owed_count + {2'd0, owed_push} - {2'd0, owed_pop};
            owed_valid <= (owed_count + {2'd0, owed_push} - {2'd0, owed_pop}) != 3'd0;
            owed_full <= (owed_count + {2'd0, owed_push} - {2'd0, owed_pop}) == 3'(OWED_DEPTH);
            owed_room <= ({2'd0, owed_count} + in_flight) < 5'(OWED_DEPTH);
        end
    end

    // copy the low bits of ack_next for the DP record reads
    // The record reads load these bits with about two hundred gates, so they
    // come from a copy kept apart in synthesis, and the credit arithmetic on
    // ack_next stays off that fan-out.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            ack_slot <= 2'd0;
        end else if (fast_copy[GROUP_ACK] && fast_done) begin
            ack_slot <= select_seq_held[1:0];
        end else if (ack_step) begin
            ack_slot <= ack_slot + 2'd1;
        end
    end

    // copy ack_next again for the event request
    // The event grants of the other units wait on this request, so its terms
    // read a copy of ack_next that drives nothing else.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            event_next <= 5'd0;
        end else if (fast_copy[GROUP_ACK] && fast_done) begin
            event_next <= select_seq_held;
        end else if (ack_step) begin
            event_next <= event_next + 5'd1;
        end
    end

    // keep the fetch position, the current TRB and the next DP's size
    // A start in RUN is tested second, ahead of the registered conditions,
    // since it comes late and excludes every branch below it.
    always_ff @(posedge clk) begin
        if (reset) begin
            trb_state <= TRB_NEED;
            prepare <= 3'd0;
        end else begin
            if (fast_copy[GROUP_POSITION] && fast_done) begin
                position_address <= fast_position[43:0];
                position_offset <= fast_position[60:44];
                position_cycle <= fast_position[61];
                trb_state <= fast_trb_valid ? TRB_VALID : TRB_NEED;
                current_address <= fast_address;
                current_remaining <= fast_remaining;
                current_ioc <= fast_ioc;
                dp_length <= fast_dp_length;
                first_length <= fast_first_length;
                first_bytes <= fast_first_bytes;
                prepare <= 3'd0;

                // advance past the first DP only if it starts now
                // A selection without a slot, a credit or room for its events
                // starts the same DP later in RUN, from the position loaded here.
                if (start[GROUP_POSITION]) begin
                    position_offset <= fast_next_offset;
                    current_remaining <= fast_left;
                    if (fast_trb_done) begin
                        trb_state <= TRB_NEED;
                        position_address <= fast_next_trb;
                        position_offset <= 17'd0;
                    end else begin
                        prepare <= 3'd1;
                    end
                end
            end else if (start[GROUP_POSITION]) begin
                position_offset <= current_next_offset;
                current_remaining <= current_left;
                if (current_trb_done) begin
                    trb_state <= TRB_NEED;
                    position_address <= current_next_trb;
                    position_offset <= 17'd0;
                end else begin
                    prepare <= 3'd1;
                end
            end else if (main == FLUSH && (!leave || aborting)) begin
                position_address <= ack_address;
                position_offset <= ack_offset;
                position_cycle <= ack_cycle;
                trb_state <= TRB_NEED;
                prepare <= 3'd0;
            end else if (main == LOCATE_WAIT) begin
                // take the residual of the TRB at the acknowledged position for a stopped event
                if (fetch_done) begin
                    position_address <= fetch_done_address;
                    position_cycle <= fetch_done_cycle;
                    current_remaining <= (fetch_done_owned && !fetch_done_error) ? fetch_done_remaining : 17'd0;
                end
            end else if (trb_state == TRB_NEED && main == RUN && !rewind_pending && !stop_pending && !abort_seen) begin
                if (fetch_accept) begin
                    trb_state <= TRB_WAIT;
                end
            end else if (trb_state == TRB_WAIT) begin
                if (fetch_done) begin
                    position_address <= fetch_done_address;
                    position_cycle <= fetch_done_cycle;
                    if (fetch_done_address != position_address) begin
                        position_offset <= 17'd0;
                    end
                    if (fetch_done_error) begin
                        trb_state <= TRB_ERROR;
                    end else if (fetch_done_owned) begin
                        trb_state <= TRB_VALID;
                    end else if (fetch_doorbell || doorbell_valid) begin
                        // a doorbell since the fetch was taken may have posted the TRB found missing
                        trb_state <= TRB_NEED;
                    end else begin
                        trb_state <= TRB_NONE;
                    end
                    current_address <= fetch_done_data_address;
                    current_remaining <= fetch_done_remaining;
                    current_ioc <= fetch_done_ioc;
                    dp_length <= fetch_done_dp_length;
                    first_length <= fetch_done_first_length;
                    first_bytes <= fetch_done_first_bytes;
                    prepare <= 3'd0;
                end
            end else if (trb_state == TRB_NONE && doorbell_valid && (main == RUN || main == FINISH)) begin
                // fetch again, since the doorbell may have posted the TRB found missing
                trb_state <= TRB_NEED;
            end else if (skip_event && event_accept) begin
                position_address <= current_next_trb;
                position_offset <= 17'd0;
                trb_state <= TRB_NEED;
            end else if (prepare == 3'd1) begin
                current_address <= current_address + 48'd1024;
                if (current_remaining > 17'd1024) begin
                    dp_length <= 11'd1024;
                end else begin
                    dp_length <= current_remaining[10:0];
                end
                prepare <= 3'd2;
            end else if (prepare == 3'd2) begin
                if ({1'b0, dp_length} > (12'd256 - {4'd0, current_address[7:0]})) begin
                    first_bytes <= 9'd256 - {1'b0, current_address[7:0]};
                end else begin
                    first_bytes <= dp_length[8:0];
                end
                prepare <= 3'd3;
            end else if (prepare == 3'd3) begin
                first_length <= 4'((({5'd0, current_address[3:0]} + first_bytes - 9'd1) >> 4));
                prepare <= 3'd0;
            end
        end
    end

    // keep a doorbell for the stream from the fetch's acceptance to its result;
    // the walker fetches again only for one seen before it checks the TRB
    always_ff @(posedge clk) begin
        if (reset || trb_state != TRB_WAIT || fetch_done) begin
            fetch_doorbell <= 1'b0;
        end else if (doorbell_valid) begin
            fetch_doorbell <= 1'b1;
        end
    end

    assign fetch_request = ((trb_state == TRB_NEED) && (main == RUN) && !rewind_pending && !stop_pending && !abort_seen)
        || (main == LOCATE);
    assign fetch_address = position_address;
    assign fetch_offset = position_offset;
    assign fetch_cycle = position_cycle;

    // record each DP as it starts
    always_ff @(posedge clk) begin
        if (main == FLUSH && !leave) begin
            next_seq <= ack_next;
        end else if (start[GROUP_RECORD]) begin
            next_seq <= next_seq + 5'd1;
        end
        for (int i = 0; i < 4; i++) begin
            if (start[GROUP_RECORD] && start_seq[1:0] == 2'(i)) begin
                record_address[i] <= source_position;
                record_done[i] <= source_trb_done;
                record_ioc[i] <= source_ioc;
                record_cycle[i] <= source_cycle;
            end
        end
        if (fast_copy[GROUP_RECORD] && fast_done) begin
            next_seq <= select_seq_held + {4'd0, start[GROUP_RECORD]};
        end
        if (reset) begin
            next_seq <= 5'd0;
        end
    end

    // split the DP into bursts that end at 256-byte boundaries
    always_ff @(posedge clk) begin
        if (reset) begin
            issuing <= 1'b0;
            fill_pending <= 1'b0;
            read_step <= 2'd0;
        end else begin
            if (fill_pending && tx_fill_ready) begin
                fill_pending <= 1'b0;
            end
            if (main == DRAIN && aborting) begin
                issuing <= 1'b0;
                fill_pending <= 1'b0;
                read_step <= 2'd0;
            end else if (start[GROUP_READ]) begin
                issuing <= 1'b1;
                fill_pending <= 1'b1;
                read_address <= source_address;
                read_left <= source_dp_length;
                read_bytes <= source_first_bytes;
                read_length <= source_first_length;
                read_step <= 2'd0;
                tx_fill_slot <= free_slot;
            end else if (burst_accept) begin
                if (read_left == {2'b00, read_bytes}) begin
                    issuing <= 1'b0;
                end else begin
                    // step to the next 256-byte boundary
                    // A burst that leaves bytes of the DP ends at a boundary, so the
                    // next burst starts at one and the sizes below need no offset.
                    read_address <= {read_address[47:8] + 40'd1, 8'h00};
                    read_left <= read_left - {2'b00, read_bytes};
                    read_step <= 2'd1;
                end
            end else if (read_step == 2'd1) begin
                if (read_left > 11'd256) begin
                    read_bytes <= 9'd256;
                end else begin
                    read_bytes <= read_left[8:0];
                end
                read_step <= 2'd2;
            end else if (read_step == 2'd2) begin
                read_length <= 4'((read_bytes - 9'd1) >> 4);
                read_step <= 2'd0;
            end
        end
    end

    // read only into a slot whose fill is taken
    assign burst_request = issuing && (read_step == 2'd0) && (!fill_pending || tx_fill_ready) && !(aborting && main == DRAIN);
    assign burst_address = {read_address[47:4], 4'h0};
    assign burst_length = {4'd0, read_length};
    assign tx_fill_valid = fill_pending;

    // offer the fill from the read registers, which hold still until it is taken
    assign tx_fill_offset = read_address[3:0];
    assign tx_fill_length = read_left;

    // track the transmit slots in fill order
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_state <= '0;
            order_count <= '0;
        end else begin
            if (main == FLUSH && aborting) begin
                slot_state <= '0;
                order_count <= '0;
            end else begin
                if (tx_filled && order_count != 2'd0) begin
                    slot_state[filled_slot] <= SLOT_FILLED;
                end
                if (tx_sent) begin
                    slot_state[tx_sent_slot] <= SLOT_FREE;
                end
                if (start[GROUP_SLOT]) begin
                    slot_state[free_slot] <= SLOT_FILLING;
                    slot_seq[free_slot] <= start_seq;
                    slot_length[free_slot] <= source_dp_length;
                end
                if (main == FLUSH) begin
                    for (int i = 0; i < 2; i++) begin
                        if (slot_state[i] == SLOT_FILLED) begin
                            slot_state[i] <= SLOT_FREE;
                        end
                    end
                    order_count <= 2'd0;
                end else begin
                    if (dp_command && cmd_accept) begin
                        slot_state[order[0]] <= SLOT_SENDING;
                        order[0] <= order[1];
                    end
                    if (start[GROUP_SLOT]) begin
                        if (order_count == 2'd0 || (order_count == 2'd1 && dp_command && cmd_accept)) begin
                            order[0] <= free_slot;
                        end else begin
                            order[1] <= free_slot;
                        end
                    end
                    order_count <= order_count + {1'b0, start[GROUP_SLOT]} - {1'b0, dp_command && cmd_accept};
                end
            end
        end
    end

    assign tx_flush = (main == FLUSH) && !aborting;

    // send filled DPs in order, then END when the ring runs dry
    assign dp_command = (order_count != 2'd0) && (slot_state[order[0]] == SLOT_FILLED) && (main == RUN || main == FINISH)
        && !stop_pending;

    always_comb begin
        cmd_request = 1'b0;
        cmd_data = 1'b0;
        cmd_slot = order[0];
        cmd_header = '0;
        cmd_header[27:24] = device_ep;
        cmd_header[15:0] = lookup_key[15:0];
        // withdraw an END not yet taken once the stream is deselected, so that it cannot end a new selection
        if (main == FINISH && !abort_request && !abort_seen && !stop_pending) begin
            cmd_request = 1'b1;
            cmd_header[31:28] = 4'd6;
        end else if (dp_command) begin
            cmd_request = 1'b1;
            cmd_data = 1'b1;
            cmd_header[31:28] = 4'd1;
            cmd_header[36:32] = slot_seq[order[0]];
            cmd_header[58:48] = slot_length[order[0]];
        end
    end

    // hand back a moved position, marked dirty, and the cache reference
    assign ds_write_request = (main == SAVE) && moved;
    assign ds_write_loc = loc;
    assign ds_write_data = {2'b01, ack_cycle, ack_offset, ack_address};
    assign release_request = (main == FREE);
    assign release_loc = loc;
    assign lookup_request = (main == LOOKUP) && !abort_request && !abort_seen;

    // report completed TRBs, an invalid stream and a stopped stream
    always_comb begin
        event_request = 1'b0;
        event_trb = {owed_trb[owed_head], 4'h0};
        event_residual = 24'd0;
        event_code = 8'd1;
        event_key = owed_key[owed_head];
        if (owed_valid) begin
            event_request = 1'b1;
        end else if (main == INVALID) begin
            event_request = 1'b1;
            event_trb = 48'd0;
            event_code = 8'd34;
        end else if (main == STOPPED) begin
            event_request = 1'b1;
            event_trb = {position_address, 4'h0};
            event_residual = {7'd0, current_remaining};
            event_code = 8'd26;
        end else if (skip_event) begin
            event_request = 1'b1;
            event_trb = {position_address, 4'h0};
            event_code = 8'd5;
        end
        if (!owed_valid) begin
            event_key = lookup_key;
        end
    end

endmodule
