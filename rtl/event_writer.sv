// Event ring writer

module event_writer (
    input  logic            clk,
    input  logic            reset,

    input  logic            event_valid,
    output logic            event_ready,
    input  logic [47:0]     event_trb,
    input  logic [15:0]     event_stream,
    input  logic [23:0]     event_residual,
    input  logic [7:0]      event_code,
    input  logic [4:0]      event_endpoint,

    input  logic [47:4]     ring_base,
    input  logic [12:0]     ring_size,
    input  logic [12:0]     ring_dequeue,

    output logic            aw_request,
    output logic [47:0]     aw_address,
    input  logic            aw_taken,
    output logic            cw_valid,
    input  logic            cw_ready,
    output logic [127:0]    cw_data,
    input  logic            b_event,

    output logic [12:0]     enqueue_index,
    output logic            cycle_state,
    output logic            ring_full,
    output logic            irq_event,
    output logic            busy
);

    typedef enum logic [1:0] {
        IDLE,
        ADDRESS,
        ISSUE,
        DATA
    } state_t;

    state_t         state;
    logic [12:0]    next_index;
    logic [105:0]   entry;
    logic [4:0]     entry_endpoint;
    logic [47:0]    entry_address;
    logic [3:0]     writes_open;

    // hold the index after the next entry ready
    assign ring_full = (next_index == ring_dequeue);

    assign event_ready = (state == IDLE) && !ring_full && (writes_open != 4'd15);

    // build the entry while its address is formed
    always_ff @(posedge clk) begin
        if (event_valid && event_ready) begin
            entry <= '0;
            entry[47:0] <= event_trb;
            entry[63:48] <= event_stream;
            entry[87:64] <= event_residual;
            entry[95:88] <= event_code;
            entry[96] <= cycle_state;
            entry_endpoint <= event_endpoint;
        end
        if (state == ADDRESS) begin
            entry_address <= {ring_base, 4'h0} + {31'd0, enqueue_index, 4'h0};
        end
    end

    // issue the write and advance the producer index
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            enqueue_index <= '0;
            cycle_state <= 1'b1;
            next_index <= 13'd1;
        end else begin
            case (state)
                IDLE: begin
                    if (event_valid && event_ready) begin
                        state <= ADDRESS;
                    end
                end
                ADDRESS: begin
                    state <= ISSUE;
                end
                ISSUE: begin
                    if (aw_taken) begin
                        state <= DATA;
                    end
                end
                DATA: begin
                    if (cw_ready) begin
                        state <= IDLE;
                        enqueue_index <= next_index;
                        if (next_index + 13'd1 >= ring_size) begin
                            next_index <= 13'd0;
                        end else begin
                            next_index <= next_index + 13'd1;
                        end
                        if (next_index == 13'd0) begin
                            cycle_state <= !cycle_state;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign aw_request = (state == ISSUE);
    assign aw_address = entry_address;
    assign cw_valid = (state == DATA);
    // add the fixed type field outside the register
    // A constant bit held in a flop is tied off by synthesis and then no longer
    // matches the RTL register it came from.
    assign cw_data = {11'd0, entry_endpoint, 6'd32, entry};
    assign irq_event = b_event;

    // count writes whose B response is owed
    always_ff @(posedge clk) begin
        if (reset) begin
            writes_open <= '0;
        end else begin
            writes_open <= writes_open + {3'd0, aw_taken} - {3'd0, b_event};
        end
    end

    assign busy = (state != IDLE) || (writes_open != 4'd0);

endmodule
