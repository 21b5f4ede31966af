// Receive framing, link side

module receive_framer (
    input  logic         clk,
    input  logic         reset,
    input  logic         gate,

    // link receive port
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [31:0]  rx_data,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [1:0]   rx_empty,
    input  logic         rx_error,

    // staging FIFO write side
    output logic         entry_valid,
    output logic [131:0] entry_data,
    input  logic         entry_full
);

    localparam logic [1:0] KIND_PAYLOAD = 2'd0;
    localparam logic [1:0] KIND_PAYLOAD_LAST = 2'd1;
    localparam logic [1:0] KIND_TRANSACTION = 2'd2;
    localparam logic [1:0] KIND_DATA_HEADER = 2'd3;
    localparam logic [3:0] TYPE_DATA = 4'd1;

    logic         skid_ready;
    logic         word_valid;
    logic         word_taken;
    logic [31:0]  word_data;
    logic         word_sop;
    logic         word_eop;
    logic [1:0]   word_empty;
    logic         word_error;

    logic         in_packet;
    logic         data_open;
    logic [1:0]   word_count;
    logic [3:0]   header_type;
    logic [10:0]  declared_length;
    logic [127:0] assembly;
    logic [1:0]   lane;
    logic [8:0]   payload_words;

    logic         close_open;
    logic         word_active;
    logic [1:0]   word_index;
    logic         header_done;
    logic         header_data;
    logic         payload_word;
    logic         push;
    logic [1:0]   push_kind;
    logic         push_well_formed;
    logic [127:0] assembly_next;
    logic [11:0]  payload_bytes;
    logic         length_matches;

    // take link words straight into flops
    two_entry_skid #(
        .WIDTH (37)
    ) link_skid (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (rx_valid),
        .in_ready  (skid_ready),
        .in_data   ({rx_error, rx_sop, rx_eop, rx_empty, rx_data}),
        .out_valid (word_valid),
        .out_ready (word_taken),
        .out_data  ({word_error, word_sop, word_eop, word_empty, word_data})
    );

    assign rx_ready = skid_ready & ~gate;

    // classify the word at the head of the skid
    // A start of packet inside an open data packet first closes that packet
    // as malformed, and the new word waits one cycle.
    assign close_open = word_valid & word_sop & data_open;
    assign word_active = word_sop | in_packet;
    assign word_index = word_sop ? 2'd0 : word_count;
    assign header_done = word_active & (word_index == 2'd2);
    assign header_data = header_type == TYPE_DATA;
    assign payload_word = word_active & (word_index == 2'd3) & data_open;

    // check the declared length against the words received
    assign payload_bytes = {1'b0, payload_words + 9'd1, 2'b00} - 12'(word_empty);
    assign length_matches = (payload_bytes == {1'b0, declared_length})
                          & (declared_length != 11'd0)
                          & (declared_length <= 11'd1024)
                          & (payload_words != 9'h1ff);

    // place the word through constant selects
    // A variable select on the left becomes a shift by a negative amount in
    // the Yosys netlist, and Verilator reads that netlist as zero data.
    always_comb begin
        assembly_next = assembly;
        for (int i = 0; i < 4; i++) begin
            if (lane == 2'(i)) begin
                assembly_next[32*i +: 32] = word_data;
            end
        end
    end

    always_comb begin
        push = 1'b0;
        push_kind = KIND_PAYLOAD;
        push_well_formed = 1'b0;
        if (close_open) begin
            push = 1'b1;
            push_kind = KIND_PAYLOAD_LAST;
        end else if (header_done & word_eop & ~header_data) begin
            push = 1'b1;
            push_kind = KIND_TRANSACTION;
        end else if (header_done & ~word_eop & header_data) begin
            push = 1'b1;
            push_kind = KIND_DATA_HEADER;
        end else if (payload_word & word_eop) begin
            push = 1'b1;
            push_kind = KIND_PAYLOAD_LAST;
            push_well_formed = length_matches;
        end else if (payload_word & (lane == 2'd3)) begin
            push = 1'b1;
        end
    end

    assign word_taken = ~close_open & (~push | ~entry_full);
    assign entry_valid = word_valid & push & ~entry_full;
    assign entry_data = {push_kind, push_well_formed, word_error & word_eop,
                         (push_kind == KIND_TRANSACTION || push_kind == KIND_DATA_HEADER)
                             ? {32'd0, word_data, assembly[63:0]}
                             : assembly_next};

    // track the packet
    always_ff @(posedge clk) begin
        if (reset) begin
            in_packet <= 1'b0;
            data_open <= 1'b0;
            word_count <= '0;
            lane <= '0;
            payload_words <= '0;
        end else if (word_valid & close_open & ~entry_full) begin
            data_open <= 1'b0;
        end else if (word_valid & word_taken) begin
            in_packet <= word_active & ~word_eop;
            if (word_index != 2'd3) begin
                word_count <= word_index + 2'd1;
            end
            if (header_done & ~word_eop & header_data) begin
                data_open <= 1'b1;
                lane <= '0;
                payload_words <= '0;
            end else if (word_eop) begin
                data_open <= 1'b0;
            end
            if (payload_word) begin
                lane <= lane + 2'd1;
                if (payload_words != 9'h1ff) begin
                    payload_words <= payload_words + 9'd1;
                end
            end
        end
    end

    // keep the first header words in the entry register, which is free until
    // the payload starts, and the fields checked later beside it
    always_ff @(posedge clk) begin
        if (word_valid & word_taken & word_active) begin
            if (word_index == 2'd0) begin
                assembly[31:0] <= word_data;
                header_type <= word_data[31:28];
            end
            if (word_index == 2'd1) begin
                assembly[63:32] <= word_data;
                declared_length <= word_data[26:16];
            end
        end
        if (word_valid & word_taken & payload_word) begin
            assembly <= assembly_next;
        end
    end

endmodule
