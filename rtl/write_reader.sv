// Fabric write data from a receive slot

module write_reader (
    input  logic         clk,
    input  logic         reset,

    // write commands
    input  logic         command_valid,
    output logic         command_ready,
    input  logic         command_slot,
    input  logic [9:0]   command_offset,
    input  logic [8:0]   command_length,
    input  logic [3:0]   command_align,

    // buffer reads
    output logic         read_request,
    output logic [6:0]   read_address,
    input  logic         read_grant,
    input  logic [127:0] read_data,

    // write beats
    output logic         w_valid,
    input  logic         w_ready,
    output logic [127:0] w_data,
    output logic [15:0]  w_strb,
    output logic         w_last,

    output logic         burst_done
);

    // Four beat entries cover the four cycles from a pop to the refill of
    // its entry, so a burst streams without a gap once it starts. Words are
    // rotated straight from the buffer output, without a capture stage. The
    // credit check uses registered counts only, which keeps m_axi_wready away
    // from the buffer arbiter.
    localparam int BEAT_ENTRIES = 4;
    localparam int BEAT_BITS = 128 + 16 + 1;

    logic               busy;
    logic               running;
    logic               setup_pending;
    logic               slot;
    logic [9:0]         offset;
    logic [7:0]         length_minus_one;
    logic [3:0]         align;

    logic               sizing_pending;
    logic [10:0]        start_difference;
    logic [8:0]         destination_end;
    logic [6:0]         last_source_word;
    logic [6:0]         first_source_word;
    logic [3:0]         rotation;
    logic [4:0]         token_last;
    logic               reads_pending_skip;
    logic [6:0]         reads_left;
    logic [5:0]         read_word;
    logic [4:0]         first_beat_token;
    logic [14:0]        strobe_first;
    logic [15:1]        strobe_last;
    logic [15:0]        select_previous;

    logic [4:0]         token;
    logic               token_reads;
    logic               token_primes;
    logic               token_issue;
    logic [2:0]         reserved;
    logic               beat_pop;
    logic               credit_available;
    logic               beat_reserve;

    logic [1:0]         stage_valid;
    logic [1:0]         stage_prime;
    logic [1:0]         stage_first;
    logic [1:0]         stage_last;
    logic [127:0]       rotated;
    logic [127:0]       previous_data;
    logic [127:0]       merged;
    logic [15:0]        merged_strobe;
    logic               beat_push;
    logic               unused_queue_full;
    logic [BEAT_BITS-1:0] queue_head;

    // take a command and size it in the next cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            setup_pending <= 1'b0;
            sizing_pending <= 1'b0;
            running <= 1'b0;
        end else begin
            setup_pending <= command_valid & command_ready;
            sizing_pending <= setup_pending;
            if (command_valid & command_ready) begin
                busy <= 1'b1;
            end else if (token_issue & (token == token_last)) begin
                busy <= 1'b0;
            end
            if (sizing_pending) begin
                running <= 1'b1;
            end else if (token_issue & (token == token_last)) begin
                running <= 1'b0;
            end
        end
    end

    assign command_ready = ~busy & (stage_valid == 2'b00);

    always_ff @(posedge clk) begin
        if (command_valid & command_ready) begin
            slot <= command_slot;
            offset <= command_offset;
            length_minus_one <= 8'(command_length - 9'd1);
            align <= command_align;
        end
    end

    // size the burst in two steps to keep the adders apart
    always_ff @(posedge clk) begin
        if (setup_pending) begin
            start_difference <= {1'b0, offset} - 11'(align);
            destination_end <= 9'(align) + 9'(length_minus_one);
            last_source_word <= 7'((11'(offset) + 11'(length_minus_one)) >> 4);
        end
    end

    assign first_source_word = {1'b0, offset[9:4]};

    always_ff @(posedge clk) begin
        if (sizing_pending) begin
            rotation <= start_difference[3:0];
            token_last <= destination_end[8:4] + 5'(start_difference[3:0] != 4'd0);
            first_beat_token <= 5'(start_difference[3:0] != 4'd0);
            strobe_first <= 15'(16'hffff << align);
            strobe_last <= 15'((16'hffff >> (4'd15 - destination_end[3:0])) >> 1);
            select_previous <= (start_difference[3:0] == 4'd0) ? 16'h0000
                                                               : 16'hffff >> start_difference[3:0];
        end
    end

    // issue one token a cycle: a priming token reads without making a beat
    // Words outside the source range are not read; their bytes are masked.
    assign beat_pop = w_valid & w_ready;
    assign credit_available = reserved != 3'(BEAT_ENTRIES);
    assign read_request = running & token_reads & (token_primes | credit_available);
    assign read_address = {slot, read_word};
    assign beat_reserve = token_issue & ~token_primes;
    assign token_issue = running & (token_primes | credit_available) & (~token_reads | read_grant);

    always_ff @(posedge clk) begin
        if (reset) begin
            token <= '0;
            token_primes <= 1'b0;
            reads_pending_skip <= 1'b0;
            reads_left <= '0;
            token_reads <= 1'b0;
        end else if (sizing_pending) begin
            token <= '0;
            token_primes <= start_difference[3:0] != 4'd0;
            reads_pending_skip <= first_source_word != start_difference[10:4];
            reads_left <= last_source_word - first_source_word + 7'd1;
            token_reads <= first_source_word == start_difference[10:4];
        end else if (token_issue) begin
            token <= token + 5'd1;
            token_primes <= 1'b0;
            token_reads <= reads_pending_skip | (token_reads & (reads_left != 7'd1));
            if (reads_pending_skip) begin
                reads_pending_skip <= 1'b0;
            end else if (token_reads) begin
                reads_left <= reads_left - 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sizing_pending) begin
            read_word <= start_difference[9:4];
        end else if (token_issue) begin
            read_word <= read_word + 6'd1;
        end
    end

    // reserve a beat entry for every token that makes a beat
    always_ff @(posedge clk) begin
        if (reset) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + 3'(beat_reserve) - 3'(beat_pop);
        end
    end

    // follow each token to the buffer output
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[0], token_issue};
        end
    end

    always_ff @(posedge clk) begin
        stage_prime <= {stage_prime[0], token_primes};
        stage_first <= {stage_first[0], token == first_beat_token};
        stage_last <= {stage_last[0], token == token_last};
    end

    // rotate to the destination alignment and merge neighbouring words
    byte_rotator word_rotator (
        .in_data  (read_data),
        .amount   (rotation),
        .out_data (rotated)
    );

    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            previous_data <= rotated;
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_merge
        assign merged[8*i +: 8] = select_previous[i] ? previous_data[8*i +: 8] : rotated[8*i +: 8];
    end

    // keep the end bits outside the registers, since the last byte of a first
    // beat and the first byte of a last beat are always written
    assign merged_strobe = (stage_first[1] ? {1'b1, strobe_first} : 16'hffff)
                         & (stage_last[1] ? {strobe_last, 1'b1} : 16'hffff);
    assign beat_push = stage_valid[1] & ~stage_prime[1];

    sync_fifo #(
        .WIDTH (BEAT_BITS),
        .DEPTH (BEAT_ENTRIES)
    ) beat_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (beat_push),
        .push_data ({stage_last[1], merged_strobe, merged}),
        .full      (unused_queue_full),
        .pop       (w_ready),
        .not_empty (w_valid),
        .head      (queue_head)
    );

    assign {w_last, w_strb, w_data} = queue_head;

    // report the last read of a burst
    always_ff @(posedge clk) begin
        if (reset) begin
            burst_done <= 1'b0;
        end else begin
            burst_done <= stage_valid[0] & stage_last[0];
        end
    end

endmodule
