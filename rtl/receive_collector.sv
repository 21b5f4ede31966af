// Receive packet collector, core side

module receive_collector (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         staging_reset,

    // staging FIFO read side
    input  logic         entry_valid,
    input  logic [131:0] entry_data,
    output logic         entry_pop,

    // buffer writes
    output logic         write_request,
    output logic [6:0]   write_address,
    output logic [127:0] write_data,
    input  logic         write_grant,

    // packets to the control part
    output logic         packet_valid,
    input  logic         packet_ready,
    output logic [95:0]  packet_header,
    output logic         packet_stored,
    output logic         packet_slot,
    output logic         packet_error,

    // receive slots
    input  logic         release_valid,
    input  logic         release_slot,
    output logic [1:0]   free_slots
);

    localparam logic [1:0] KIND_PAYLOAD = 2'd0;
    localparam logic [1:0] KIND_PAYLOAD_LAST = 2'd1;
    localparam logic [1:0] KIND_TRANSACTION = 2'd2;
    localparam logic [1:0] KIND_DATA_HEADER = 2'd3;

    logic [1:0]   entry_kind;
    logic         entry_well_formed;
    logic         entry_error;
    logic [127:0] entry_payload;

    logic [1:0]   slot_busy;
    logic         stored;
    logic         slot;
    logic [6:0]   word;

    logic         is_payload;
    logic         needs_write;
    logic         makes_packet;
    logic         takes_header;
    logic         output_ready;
    logic         packet_in_ready;
    logic         allocate;
    logic         finish;
    logic         drop_slot;

    assign {entry_kind, entry_well_formed, entry_error, entry_payload} = entry_data;

    // decide what the head entry needs
    assign is_payload = (entry_kind == KIND_PAYLOAD) | (entry_kind == KIND_PAYLOAD_LAST);
    assign needs_write = is_payload & stored & ~word[6];
    assign makes_packet = ((entry_kind == KIND_TRANSACTION) & ~entry_error)
                        | ((entry_kind == KIND_PAYLOAD_LAST) & entry_well_formed);
    assign takes_header = (entry_kind == KIND_TRANSACTION) | (entry_kind == KIND_DATA_HEADER);
    assign output_ready = ~(makes_packet | takes_header) | packet_in_ready;
    assign write_request = entry_valid & needs_write & output_ready;
    assign write_address = {slot, word[5:0]};
    assign write_data = entry_payload;
    assign entry_pop = entry_valid & output_ready & (~needs_write | write_grant);

    assign allocate = entry_pop & (entry_kind == KIND_DATA_HEADER);
    assign finish = entry_pop & (entry_kind == KIND_PAYLOAD_LAST);
    assign drop_slot = finish & stored & ~entry_well_formed;

    // follow the data packet being collected
    always_ff @(posedge clk) begin
        if (staging_reset) begin
            stored <= 1'b0;
            word <= '0;
        end else if (allocate) begin
            stored <= ~(slot_busy[0] & slot_busy[1]);
            word <= '0;
        end else if (finish) begin
            stored <= 1'b0;
        end else if (entry_pop & is_payload & ~word[6]) begin
            word <= word + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            slot <= slot_busy[0];
        end
    end

    // own the receive slots until the control part releases them
    // A link reset frees every slot, also those of delivered packets, since
    // the link stays in reset until the IN unit has finished the writes from
    // them, a kept DP's too, and has let go of its packets.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_busy <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (allocate & ~(slot_busy[0] & slot_busy[1]) & (slot_busy[0] == 1'(i))) begin
                    slot_busy[i] <= 1'b1;
                end else if (drop_slot & (slot == 1'(i))) begin
                    slot_busy[i] <= 1'b0;
                end else if (release_valid & (release_slot == 1'(i))) begin
                    slot_busy[i] <= 1'b0;
                end else if (staging_reset) begin
                    slot_busy[i] <= 1'b0;
                end
            end
        end
    end

    assign free_slots = 2'(~slot_busy[0]) + 2'(~slot_busy[1]);

    // hand packets over from one register
    // A data packet's header waits in this register from its first entry to
    // its last, since no other packet can arrive in between. A packet takes at
    // least three link words, so loading only an empty register costs no
    // throughput, and packet_ready reaches nothing but this register.
    assign packet_in_ready = ~packet_valid;

    always_ff @(posedge clk) begin
        if (staging_reset) begin
            packet_valid <= 1'b0;
        end else if (entry_pop & makes_packet) begin
            packet_valid <= 1'b1;
        end else if (packet_ready) begin
            packet_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_pop & takes_header) begin
            packet_header <= entry_payload[95:0];
        end
        if (entry_pop & makes_packet) begin
            packet_stored <= (entry_kind != KIND_TRANSACTION) & stored;
            packet_slot <= slot;
            packet_error <= entry_error;
        end
    end

endmodule
