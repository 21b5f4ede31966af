// Transmit framing, link side

module transmit_framer (
    input  logic         clk,
    input  logic         reset,
    input  logic         gate,

    // header from the core side
    input  logic [95:0]  header,
    input  logic         header_data,
    input  logic [3:0]   header_start_entries,
    input  logic         header_toggle_shown,
    output logic         header_taken_toggle,
    input  logic         withdraw_shown,

    // staging FIFO read side, payload only
    input  logic         entry_valid,
    input  logic [132:0] entry_data,
    input  logic [3:0]   entry_count,
    output logic         entry_pop,
    output logic         pop_next,

    // link transmit port
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [31:0]  tx_data,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [1:0]   tx_empty
);

    logic [127:0] entry_words_data;
    logic         entry_last;
    logic [1:0]   entry_words;
    logic [1:0]   entry_empty;
    logic         header_pending;
    logic [1:0]   header_index;
    logic         header_start;
    logic         header_word_valid;
    logic         header_done;
    logic         header_skip;
    logic         header_end_out;
    logic         header_end_held;
    logic         in_payload;
    logic         word_index;
    logic         entry_done;
    logic         tail_split;
    logic         tail_active;
    logic [1:0]   tail_count;
    logic [63:0]  tail_data;
    logic         tail_last;
    logic [1:0]   tail_empty;
    logic         word_valid;
    logic         word_ready;
    logic         word_sop;
    logic         word_eop;
    logic [1:0]   word_empty;
    logic [31:0]  word_data;
    logic         word_move;
    logic [35:0]  word_offered;
    logic         skid_valid;

    assign {entry_empty, entry_words, entry_last, entry_words_data} = entry_data;

    // send the header once a data packet has its first entries staged
    // The count to wait for is the FIFO depth, or fewer for a short packet.
    assign header_pending = header_toggle_shown ^ header_taken_toggle;
    assign header_start = ~header_data | (entry_count >= header_start_entries);
    assign header_word_valid = ~in_payload & header_pending
                             & ((header_index != 2'd0) | (header_start & ~withdraw_shown & ~header_end_held));
    assign header_done = header_index == 2'd2;

    // keep an OUT END droppable until it starts
    // Its first word moves only at an edge that loads the skid's output
    // register, so it is offered on the link at once and never waits in the
    // skid's second entry beyond the reach of a withdrawal. This is the one
    // path from tx_ready to the header walk.
    assign header_end_out = (header[31:28] == 4'd6) & ~header[23];
    assign header_end_held = header_end_out & skid_valid & ~tx_ready;

    // drop a withdrawn END before its first word, so a started packet goes whole
    assign header_skip = ~in_payload & header_pending & (header_index == 2'd0) & withdraw_shown;

    // free a payload entry after its second word and send the rest from a
    // register, so the refill starts two link cycles before its last word
    assign entry_done = {1'b0, word_index} == entry_words;
    assign tail_split = word_index & entry_words[1];
    assign tail_active = tail_count != 2'd0;

    // pick the word for the link
    always_comb begin
        word_valid = 1'b0;
        word_sop = 1'b0;
        word_eop = 1'b0;
        word_empty = 2'd0;
        word_data = entry_words_data[32*word_index +: 32];
        if (~in_payload) begin
            word_valid = header_word_valid;
            word_sop = header_index == 2'd0;
            word_eop = header_done & ~header_data;
            word_data = header[32*header_index +: 32];
        end else if (tail_active) begin
            word_valid = 1'b1;
            word_eop = tail_last & (tail_count == 2'd1);
            word_empty = tail_empty;
            word_data = tail_data[31:0];
        end else begin
            word_valid = entry_valid;
            word_eop = entry_last & entry_done;
            word_empty = entry_empty;
        end
    end

    assign word_move = word_valid & word_ready;
    assign entry_pop = word_move & in_payload & ~tail_active & (entry_done | tail_split);

    // tell the core side that the head entry leaves at the next link edge
    // The second word of an entry always frees it, and the skid takes it
    // whatever tx_ready does, so this depends on link-side flops only.
    assign pop_next = in_payload & word_index & ~tail_active & word_ready;

    // walk the header, the entry words and the held words
    always_ff @(posedge clk) begin
        if (reset) begin
            header_index <= '0;
            header_taken_toggle <= 1'b0;
            in_payload <= 1'b0;
            word_index <= 1'b0;
            tail_count <= '0;
        end else begin
            // A skip offers no word, so the word enables stay free of it.
            if (header_skip | (word_move & ~in_payload & header_done)) begin
                header_taken_toggle <= ~header_taken_toggle;
            end
            if (word_move) begin
                if (~in_payload) begin
                    header_index <= header_done ? 2'd0 : header_index + 2'd1;
                    if (header_done) begin
                        in_payload <= header_data;
                    end
                end else begin
                    if (tail_active) begin
                        tail_count <= tail_count - 2'd1;
                    end else if (entry_done | tail_split) begin
                        word_index <= 1'b0;
                        tail_count <= tail_split ? entry_words - 2'd1 : 2'd0;
                    end else begin
                        word_index <= 1'b1;
                    end
                    if (word_eop) begin
                        in_payload <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_move & in_payload & tail_active) begin
            tail_data[31:0] <= tail_data[63:32];
        end else if (word_move & in_payload & tail_split) begin
            tail_data <= entry_words_data[127:64];
            tail_last <= entry_last;
            tail_empty <= entry_empty;
        end
    end

    // drive the link from flops; tx_ready loads the skid and holds an OUT END
    // The skid loads zero while no word is offered, so idle link data never
    // shows a staging entry that the core side is still writing.
    assign word_offered = word_valid ? {word_sop, word_eop, word_eop ? word_empty : 2'd0, word_data}
                                     : 36'd0;

    two_entry_skid #(
        .WIDTH (36)
    ) link_skid (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (word_valid),
        .in_ready  (word_ready),
        .in_data   (word_offered),
        .out_valid (skid_valid),
        .out_ready (tx_ready),
        .out_data  ({tx_sop, tx_eop, tx_empty, tx_data})
    );

    assign tx_valid = skid_valid & ~gate;

endmodule
