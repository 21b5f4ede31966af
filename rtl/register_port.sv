// Register port and register file

module register_port (
    input  logic                clk_core,
    input  logic                clk_reg,
    input  logic                core_reset,
    input  logic                reg_reset,
    input  logic                reg_gate,
    input  logic                reg_crossing_enable,

    input  logic                reg_req,
    input  logic                reg_write,
    input  logic [15:0]         reg_addr,
    input  logic [31:0]         reg_wdata,
    output logic                reg_ack,
    output logic [31:0]         reg_rdata,
    output logic                reg_error,
    output logic                reg_irq,

    input  logic                init_done,

    output logic                run,
    output logic [47:4]         event_base,
    output logic [12:0]         event_size,
    output logic [12:0]         event_dequeue,
    output logic [63:0]         ar_table,
    output logic [63:0]         aw_table,
    output logic [31:0]         ep_enable,
    output logic [31:0]         ep_dir_in,
    output logic [31:0][1:0]    ep_link,
    output logic [31:0][3:0]    ep_max_pstreams,
    output logic [31:0][3:0]    ep_device_ep,
    input  logic [4:0]          fill_endpoint,
    output logic [47:4]         array_entry,
    output logic                array_for_fill,

    input  logic [12:0]         event_enqueue,
    input  logic                event_cycle,
    input  logic                event_ring_full,
    input  logic                port_abort,
    output logic [4:0]          state_endpoint,
    input  logic [17:0]         state_value,

    input  logic                irq_event,
    input  logic                irq_fabric,

    output logic                doorbell_valid,
    input  logic                doorbell_ready,
    output logic [4:0]          doorbell_endpoint,
    output logic [15:0]         doorbell_stream
);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        SELECT,
        RING,
        DONE
    } access_t;

    // register side
    logic           ack_pulse;
    logic           error_flag;
    logic           irq_level;
    logic           request_valid;
    logic           request_write;
    logic [15:0]    request_address;
    logic [31:0]    request_data;

    // core side
    access_t        access;
    logic           access_write;
    logic [15:0]    access_address;
    logic [31:0]    access_data;
    logic           access_done;
    logic [31:0]    access_rdata;
    logic           access_error;
    logic           global_hit;
    logic           endpoint_hit;
    logic           aligned;
    logic [31:0]    global_value;
    logic [31:0]    endpoint_value;
    logic           global_mapped;
    logic           endpoint_mapped;
    logic           endpoint_space;
    logic [2:0]     irq_status;
    logic [2:0]     irq_enable;
    logic           irq_doorbell;
    logic           irq_pending;
    logic           irq_shown;
    logic [4:0]     access_endpoint;
    logic [1:0]     access_field;
    logic           is_doorbell;
    logic [31:0][47:4] ep_array;
    logic           endpoint_write;

    // take a request on clk_reg and acknowledge it
    // The core-side flops read here change only in core cycles that do not end
    // on a clk_reg edge, so zero-delay simulation and balanced trees agree.
    always_ff @(posedge clk_reg) begin
        if (reg_reset) begin
            request_valid <= 1'b0;
            ack_pulse <= 1'b0;
            error_flag <= 1'b0;
            irq_level <= 1'b0;
        end else begin
            ack_pulse <= 1'b0;
            if (request_valid && access_done) begin
                request_valid <= 1'b0;
                ack_pulse <= 1'b1;
                error_flag <= access_error;
            end else if (reg_req && !request_valid && !ack_pulse) begin
                request_valid <= 1'b1;
            end
            irq_level <= irq_shown;
        end
    end

    // hold the outputs low from the start of a reset, since the flops
    // above clear only on the edge after it
    assign reg_ack = ack_pulse && !reg_gate;
    assign reg_error = error_flag && !reg_gate;
    assign reg_irq = irq_level && !reg_gate;

    always_ff @(posedge clk_reg) begin
        if (reg_req && !request_valid && !ack_pulse) begin
            request_write <= reg_write;
            request_address <= reg_addr;
            request_data <= reg_wdata;
        end
        if (request_valid && access_done) begin
            reg_rdata <= access_rdata;
        end
    end

    // read one array address per cycle, for this access in its decode step
    // and for the resolver's fill otherwise
    always_ff @(posedge clk_core) begin
        array_entry <= ep_array[(access == DECODE) ? access_endpoint : fill_endpoint];
        array_for_fill <= (access != DECODE);
    end

    // decode the captured address
    always_comb begin
        access_endpoint = access_address[8:4];
        access_field = access_address[3:2];
        aligned = (access_address[1:0] == 2'b00);
        endpoint_space = (access_address[15:9] == 7'b0001000);
        is_doorbell = (access_address == 16'h0800);
        global_mapped = 1'b1;
        case (access_address[15:2])
            14'h0000: global_value = 32'h58534501;
            14'h0001: global_value = {31'd0, run};
            14'h0002: global_value = {29'd0, port_abort, event_ring_full, run};
            14'h0004: global_value = {event_base[31:4], 4'h0};
            14'h0005: global_value = {16'd0, event_base[47:32]};
            14'h0006: global_value = {19'd0, event_size};
            14'h0007: global_value = {19'd0, event_dequeue};
            14'h0008: global_value = {event_cycle, 18'd0, event_enqueue};
            14'h0009: global_value = {29'd0, irq_status};
            14'h000A: global_value = {29'd0, irq_enable};
            14'h000C: global_value = ar_table[31:0];
            14'h000D: global_value = ar_table[63:32];
            14'h000E: global_value = aw_table[31:0];
            14'h000F: global_value = aw_table[63:32];
            14'h0200: global_value = 32'd0;
            default: begin
                global_value = 32'd0;
                global_mapped = 1'b0;
            end
        endcase
        case (access_field)
            2'd0: endpoint_value = {12'd0, ep_device_ep[access_endpoint], 4'd0, ep_max_pstreams[access_endpoint], 2'd0, ep_link[access_endpoint], 2'd0, ep_dir_in[access_endpoint], ep_enable[access_endpoint]};
            2'd3: endpoint_value = {state_value[17:2], 14'd0, state_value[1:0]};
            default: endpoint_value = 32'd0;
        endcase
        endpoint_mapped = endpoint_space;
    end

    // carry out one access at a time on clk_core; an access whose request
    // falls away is dropped, so its answer never acknowledges a later request
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            access <= IDLE;
            access_done <= 1'b0;
            doorbell_valid <= 1'b0;
        end else begin
            case (access)
                IDLE: begin
                    access_done <= 1'b0;
                    if (request_valid && init_done) begin
                        access <= DECODE;
                    end
                end
                DECODE: begin
                    if (!request_valid) begin
                        access <= IDLE;
                    end else if (is_doorbell && access_write && aligned && run && ep_enable[access_data[4:0]] && (access_data[31:16] != 16'd0)) begin
                        access <= RING;
                        doorbell_valid <= 1'b1;
                    end else begin
                        access <= SELECT;
                    end
                end
                SELECT: begin
                    if (reg_crossing_enable) begin
                        access_done <= 1'b1;
                        access <= DONE;
                    end
                end
                RING: begin
                    if (doorbell_ready) begin
                        doorbell_valid <= 1'b0;
                        access <= SELECT;
                    end else if (!request_valid) begin
                        doorbell_valid <= 1'b0;
                        access <= IDLE;
                    end
                end
                DONE: begin
                    if (!request_valid) begin
                        access_done <= 1'b0;
                        access <= IDLE;
                    end
                end
                default: begin
                    access <= IDLE;
                end
            endcase
        end
    end

    // hold the captured fields and the answer
    always_ff @(posedge clk_core) begin
        if (access == IDLE && request_valid) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
        end
        if (access == DECODE) begin
            global_hit <= global_mapped && aligned;
            endpoint_hit <= endpoint_mapped && aligned;
            if (access_write) begin
                access_rdata <= 32'd0;
            end else if (endpoint_space) begin
                access_rdata <= endpoint_value;
            end else begin
                access_rdata <= global_value;
            end
        end
        if (access == SELECT) begin
            access_error <= !(global_hit || endpoint_hit);
            if (!(global_hit || endpoint_hit)) begin
                access_rdata <= 32'd0;
            end else if (endpoint_hit && !access_write && access_field == 2'd1) begin
                access_rdata <= {array_entry[31:4], 4'h0};
            end else if (endpoint_hit && !access_write && access_field == 2'd2) begin
                access_rdata <= {16'd0, array_entry[47:32]};
            end
        end
        if (access == RING) begin
            access_error <= 1'b0;
        end
    end

    assign state_endpoint = access_endpoint;
    assign doorbell_endpoint = access_data[4:0];
    assign doorbell_stream = access_data[31:16];

    // apply writes in the decode cycle
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            run <= 1'b0;
            event_base <= '0;
            event_size <= '0;
            event_dequeue <= '0;
            irq_status <= '0;
            irq_enable <= '0;
            ar_table <= 64'hFF3210F3_210F3210;
            aw_table <= 64'hFF3210F3_210F3210;
        end else begin
            if (access == DECODE && request_valid && access_write && aligned) begin
                case (access_address[15:2])
                    14'h0001: run <= access_data[0];
                    14'h0004: event_base[31:4] <= access_data[31:4];
                    14'h0005: event_base[47:32] <= access_data[15:0];
                    14'h0006: event_size <= access_data[12:0];
                    14'h0007: event_dequeue <= access_data[12:0];
                    14'h000A: irq_enable <= access_data[2:0];
                    14'h000C: ar_table[31:0] <= access_data;
                    14'h000D: ar_table[63:32] <= access_data;
                    14'h000E: aw_table[31:0] <= access_data;
                    14'h000F: aw_table[63:32] <= access_data;
                    default: begin
                    end
                endcase
            end

            // clear on a written one, and let a new cause win
            if (access == DECODE && request_valid && access_write && aligned && access_address == 16'h0024) begin
                irq_status <= (irq_status & ~access_data[2:0]) | {irq_doorbell, irq_fabric, irq_event};
            end else begin
                irq_status <= irq_status | {irq_doorbell, irq_fabric, irq_event};
            end
        end
    end

    // write the endpoint registers
    assign endpoint_write = (access == DECODE) && request_valid && access_write && aligned && endpoint_space;

    for (genvar i = 0; i < 32; i++) begin : g_endpoint
        always_ff @(posedge clk_core) begin
            if (core_reset) begin
                ep_enable[i] <= 1'b0;
                ep_dir_in[i] <= 1'b0;
                ep_link[i] <= '0;
                ep_max_pstreams[i] <= '0;
                ep_device_ep[i] <= '0;
                ep_array[i] <= '0;
            end else if (endpoint_write && access_endpoint == 5'(i)) begin
                case (access_field)
                    2'd0: begin
                        ep_enable[i] <= access_data[0];
                        ep_dir_in[i] <= access_data[1];
                        ep_link[i] <= access_data[5:4];
                        ep_max_pstreams[i] <= access_data[11:8];
                        ep_device_ep[i] <= access_data[19:16];
                    end
                    2'd1: ep_array[i] <= {ep_array[i][47:32], access_data[31:4]};
                    2'd2: ep_array[i] <= {access_data[15:0], ep_array[i][31:4]};
                    default: begin
                    end
                endcase
            end
        end
    end

    // flag a doorbell for a disabled endpoint or stream 0
    assign irq_doorbell = (access == DECODE) && request_valid && access_write && aligned && is_doorbell && run && (!ep_enable[access_data[4:0]] || (access_data[31:16] == 16'd0));
    assign irq_pending = |(irq_status & irq_enable);

    // show the interrupt to clk_reg only between its edges
    always_ff @(posedge clk_core) begin
        if (reg_crossing_enable) begin
            irq_shown <= irq_pending;
        end
    end

endmodule
