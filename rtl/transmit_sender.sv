// Transmit packet sender, core side

module transmit_sender #(
    parameter int STAGING_DEPTH = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_crossing_enable,

    // packet commands
    input  logic         command_valid,
    output logic         command_ready,
    input  logic [95:0]  command_header,
    input  logic         command_data,
    input  logic         command_slot,

    // buffer reads
    output logic         read_request,
    output logic [6:0]   read_address,
    input  logic         read_grant,
    input  logic [127:0] read_data,

    // header to the link side
    output logic [95:0]  header,
    output logic         header_data,
    output logic [3:0]   header_start_entries,
    output logic         header_toggle_shown,
    input  logic         header_taken_toggle,

    // withdrawal of a held END
    input  logic         withdraw_valid,
    input  logic [3:0]   withdraw_ep,
    input  logic [15:0]  withdraw_stream,
    input  logic         withdraw_any,
    output logic         withdraw_shown,

    // staging FIFO write side
    output logic         entry_valid,
    output logic [132:0] entry_data,
    input  logic [3:0]   entry_count,
    input  logic         entry_pop_next,

    output logic         sent,
    output logic         sent_slot
);

    logic        command_take;
    logic [3:0]  command_start_entries;
    logic        header_toggle;
    logic        header_toggle_next;
    logic        header_pending;
    logic        header_load;
    logic        withdraw_match;
    logic        withdraw;
    logic        withdraw_next;
    logic        dp_offered;
    logic        dp_waiting;
    logic        head;
    logic [95:0] stored_header [2];
    logic        stored_data [2];
    logic [3:0]  stored_start_entries [2];
    logic        busy;
    logic        slot;
    logic [3:0]  length_minus_one;
    logic [5:0]  token;
    logic [5:0]  token_last;
    logic        token_issue;
    logic        credit_available;
    logic [4:0]  reserved_entries;
    logic        space_if_idle;
    logic        space_if_issued;
    logic [1:0]  in_flight;
    logic [1:0]  stage_valid;
    logic [1:0]  stage_last;
    logic        entry_last;
    logic [1:0]  entry_words;
    logic [1:0]  entry_empty;

    // take a command once the previous payload has been read
    // While a header waits for the link, only a DP is taken, into the other
    // header store, so that its payload is staged behind the waiting packet.
    // The DP is judged from the cycle before, since the port holds a command
    // that it offered.
    assign header_pending = header_toggle ^ header_taken_toggle;
    assign command_ready = ~busy & (stage_valid == 2'b00) & ~dp_waiting & (~header_pending | dp_offered);
    assign command_take = command_valid & command_ready;
    assign header_load = ~header_pending & (dp_waiting | command_take);

    always_ff @(posedge clk) begin
        if (reset) begin
            dp_offered <= 1'b0;
        end else begin
            dp_offered <= command_valid & command_data & ~command_take;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (command_take) begin
            busy <= command_data;
        end else if (token_issue & (token == token_last)) begin
            busy <= 1'b0;
        end
    end

    // size the payload reads
    assign command_start_entries = (command_header[58:48] > 11'(16 * STAGING_DEPTH))
                                 ? 4'(STAGING_DEPTH)
                                 : 4'((command_header[58:48] + 11'd15) >> 4);

    always_ff @(posedge clk) begin
        if (command_take) begin
            slot <= command_slot;
            length_minus_one <= 4'(command_header[58:48] - 11'd1);
            token_last <= 6'(10'(command_header[58:48] - 11'd1) >> 4);
        end
    end

    // store each header in the store that the link side is not reading
    // The head flips when the next header is handed over, so the link side
    // sees a selection that is as stable as the stores.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (command_take & (head != 1'(i))) begin
                stored_header[i] <= command_header;
                stored_data[i] <= command_data;
                stored_start_entries[i] <= command_start_entries;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            dp_waiting <= 1'b0;
            head <= 1'b0;
        end else begin
            if (command_take & header_pending) begin
                dp_waiting <= 1'b1;
            end else if (header_load) begin
                dp_waiting <= 1'b0;
            end
            if (header_load) begin
                head <= ~head;
            end
        end
    end

    assign header = head ? stored_header[1] : stored_header[0];
    assign header_data = head ? stored_data[1] : stored_data[0];
    assign header_start_entries = head ? stored_start_entries[1] : stored_start_entries[0];

    // hand the header over by toggling a flag
    // The link side reads the header stores only after the shown flag
    // changes, which happens between link edges and after the stores load.
    assign header_toggle_next = reset ? 1'b0 : header_toggle ^ header_load;

    always_ff @(posedge clk) begin
        header_toggle <= header_toggle_next;
    end

    always_ff @(posedge clk) begin
        if (port_crossing_enable) begin
            header_toggle_shown <= header_toggle_next;
        end
    end

    // ask the link side to drop the waiting header if it is the OUT END asked for
    // The request lasts only while that header waits, and it is shown to the
    // link side at the same edges as the header flag, so it never meets a
    // later header. The link side drops the END only if it has not started it.
    assign withdraw_match = withdraw_valid & (header[31:28] == 4'd6) & ~header[23] & (header[27:24] == withdraw_ep)
                          & (withdraw_any | (header[15:0] == withdraw_stream));
    assign withdraw_next = ~reset & header_pending & (withdraw | withdraw_match);

    always_ff @(posedge clk) begin
        withdraw <= withdraw_next;
    end

    always_ff @(posedge clk) begin
        if (port_crossing_enable) begin
            withdraw_shown <= withdraw_next;
        end
    end

    // read one entry of payload per token
    assign read_request = busy & credit_available;
    assign read_address = {slot, token};
    assign token_issue = busy & credit_available & read_grant;

    always_ff @(posedge clk) begin
        if (reset) begin
            token <= '0;
        end else if (command_take) begin
            token <= '0;
        end else if (token_issue) begin
            token <= token + 6'd1;
        end
    end

    // check space one cycle ahead; pops on the link side only add space
    // Both outcomes are formed before the grant, which then only selects. An
    // entry that the link side frees at its next edge already counts as free,
    // since its refill is written at least two cycles later.
    assign reserved_entries = 5'(entry_count) + 5'(in_flight) - 5'(entry_pop_next);
    assign space_if_idle = reserved_entries < 5'(STAGING_DEPTH);
    assign space_if_issued = reserved_entries < 5'(STAGING_DEPTH - 1);

    always_ff @(posedge clk) begin
        if (reset) begin
            credit_available <= 1'b0;
        end else begin
            credit_available <= token_issue ? space_if_issued : space_if_idle;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight + 2'(token_issue) - 2'(stage_valid[1]);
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
        stage_last <= {stage_last[0], token == token_last};
    end

    // build the staging entry
    assign entry_last = stage_last[1];
    assign entry_words = entry_last ? length_minus_one[3:2] : 2'd3;
    assign entry_empty = entry_last ? ~length_minus_one[1:0] : 2'd0;
    assign entry_valid = stage_valid[1];
    assign entry_data = {entry_empty, entry_words, entry_last, read_data};

    // report the slot free once its last word is read
    always_ff @(posedge clk) begin
        if (reset) begin
            sent <= 1'b0;
        end else begin
            sent <= stage_valid[0] & stage_last[0];
        end
    end

    always_ff @(posedge clk) begin
        sent_slot <= slot;
    end

endmodule
