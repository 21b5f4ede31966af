// Port engine for one link

module port_engine #(
    parameter int STAGING_DEPTH = 4
) (
    input  logic         clk_core,
    input  logic         clk_port,
    input  logic         core_reset,
    input  logic         port_reset,
    input  logic         port_gate,
    input  logic         port_reset_core,
    input  logic         port_crossing_enable,

    // commands from the control part
    input  logic         tx_cmd_valid,
    output logic         tx_cmd_ready,
    input  logic [95:0]  tx_cmd_header,
    input  logic         tx_cmd_data,
    input  logic         tx_cmd_slot,
    input  logic         tx_fill_valid,
    output logic         tx_fill_ready,
    input  logic         tx_fill_slot,
    input  logic [3:0]   tx_fill_offset,
    input  logic [10:0]  tx_fill_length,
    input  logic         tx_flush,
    input  logic         tx_withdraw,
    input  logic [3:0]   tx_withdraw_ep,
    input  logic [15:0]  tx_withdraw_stream,
    input  logic         tx_withdraw_any,
    input  logic         rx_release_valid,
    input  logic         rx_release_slot,
    input  logic         rx_write_valid,
    output logic         rx_write_ready,
    input  logic         rx_write_slot,
    input  logic [9:0]   rx_write_offset,
    input  logic [8:0]   rx_write_length,
    input  logic [3:0]   rx_write_align,

    // reports to the control part
    output logic         rx_packet_valid,
    input  logic         rx_packet_ready,
    output logic [95:0]  rx_packet_header,
    output logic         rx_packet_stored,
    output logic         rx_packet_slot,
    output logic         rx_packet_error,
    output logic [1:0]   rx_free_slots,
    output logic         tx_filled,
    output logic         tx_sent,
    output logic         tx_sent_slot,
    output logic         fabric_done,

    // fabric manager
    input  logic         r_valid,
    input  logic [127:0] r_data,
    input  logic         r_last,
    output logic         w_valid,
    input  logic         w_ready,
    output logic [127:0] w_data,
    output logic [15:0]  w_strb,
    output logic         w_last,

    // link
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [31:0]  tx_data,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [1:0]   tx_empty,
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [31:0]  rx_data,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [1:0]   rx_empty,
    input  logic         rx_error
);

    localparam logic [1:0] SLOT_FREE = 2'd0;
    localparam logic [1:0] SLOT_FILLING = 2'd1;
    localparam logic [1:0] SLOT_FILLED = 2'd2;
    localparam logic [1:0] SLOT_SENDING = 2'd3;

    logic         staging_reset;
    logic         sender_ready;
    logic         drain_ready;

    logic         fill_write_valid;
    logic [6:0]   fill_write_address;
    logic [127:0] fill_write_data;
    logic         filled_slot;
    logic         fill_burst_done;
    logic         drain_request;
    logic [6:0]   drain_address;
    logic         drain_grant;
    logic         drain_burst_done;
    logic         collect_request;
    logic [6:0]   collect_address;
    logic [127:0] collect_data;
    logic         collect_grant;
    logic         send_request;
    logic [6:0]   send_address;
    logic         send_grant;

    logic         buffer_enable;
    logic         buffer_write;
    logic [7:0]   buffer_address;
    logic [127:0] buffer_write_data;
    logic [127:0] buffer_read_data;

    logic         transmit_entry_write;
    logic [132:0] transmit_entry_in;
    logic [3:0]   transmit_write_count;
    logic         transmit_entry_valid;
    logic [132:0] transmit_entry_out;
    logic [3:0]   transmit_read_count;
    logic         transmit_entry_pop;
    logic         transmit_pop_next;
    logic [95:0]  transmit_header;
    logic         transmit_header_data;
    logic [3:0]   transmit_start_entries;
    logic         transmit_header_toggle;
    logic         transmit_header_taken;
    logic         transmit_withdraw;
    logic         unused_transmit_full;

    logic         receive_entry_write;
    logic [131:0] receive_entry_in;
    logic         receive_write_full;
    logic         receive_entry_valid;
    logic [131:0] receive_entry_out;
    logic         receive_entry_pop;
    logic [3:0]   unused_receive_write_count;
    logic [3:0]   unused_receive_read_count;

    logic [1:0]   slot_state [2];
    logic [1:0]   slot_free;

    // reset both sides of the staging path with the link
    assign staging_reset = core_reset | port_reset_core;

    // track transmit slots, all freed by a link reset
    // The control part rewinds the streams, so the slot contents are not used.
    always_ff @(posedge clk_core) begin
        if (core_reset | port_reset_core) begin
            slot_state[0] <= SLOT_FREE;
            slot_state[1] <= SLOT_FREE;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (tx_fill_valid & tx_fill_ready & (tx_fill_slot == 1'(i))) begin
                    slot_state[i] <= SLOT_FILLING;
                end else if (tx_filled & (filled_slot == 1'(i))) begin
                    slot_state[i] <= SLOT_FILLED;
                end else if (tx_cmd_valid & tx_cmd_ready & tx_cmd_data & (tx_cmd_slot == 1'(i))) begin
                    slot_state[i] <= SLOT_SENDING;
                end else if (tx_sent & (tx_sent_slot == 1'(i))) begin
                    slot_state[i] <= SLOT_FREE;
                end else if (tx_flush & (slot_state[i] == SLOT_FILLED)) begin
                    slot_state[i] <= SLOT_FREE;
                end
            end
        end
    end

    assign slot_free[0] = slot_state[0] == SLOT_FREE;
    assign slot_free[1] = slot_state[1] == SLOT_FREE;

    // fabric reads into transmit slots
    transmit_fill fill (
        .clk           (clk_core),
        .reset         (core_reset),
        .abort         (port_reset_core),
        .fill_valid    (tx_fill_valid),
        .fill_ready    (tx_fill_ready),
        .fill_slot     (tx_fill_slot),
        .fill_offset   (tx_fill_offset),
        .fill_length   (tx_fill_length),
        .slot_free     (slot_free),
        .r_valid       (r_valid),
        .r_data        (r_data),
        .r_last        (r_last),
        .write_valid   (fill_write_valid),
        .write_address (fill_write_address),
        .write_data    (fill_write_data),
        .filled        (tx_filled),
        .filled_slot   (filled_slot),
        .burst_done    (fill_burst_done)
    );

    // fabric writes from receive slots
    write_reader drain (
        .clk            (clk_core),
        .reset          (core_reset),
        .command_valid  (rx_write_valid),
        .command_ready  (drain_ready),
        .command_slot   (rx_write_slot),
        .command_offset (rx_write_offset),
        .command_length (rx_write_length),
        .command_align  (rx_write_align),
        .read_request   (drain_request),
        .read_address   (drain_address),
        .read_grant     (drain_grant),
        .read_data      (buffer_read_data),
        .w_valid        (w_valid),
        .w_ready        (w_ready),
        .w_data         (w_data),
        .w_strb         (w_strb),
        .w_last         (w_last),
        .burst_done     (drain_burst_done)
    );

    assign fabric_done = fill_burst_done | drain_burst_done;
    assign tx_cmd_ready = sender_ready & ~staging_reset;
    assign rx_write_ready = drain_ready & ~core_reset;

    // one buffer for both directions
    buffer_arbiter arbiter (
        .clk               (clk_core),
        .reset             (core_reset),
        .fill_valid        (fill_write_valid),
        .fill_address      (fill_write_address),
        .fill_data         (fill_write_data),
        .drain_request     (drain_request),
        .drain_address     (drain_address),
        .drain_grant       (drain_grant),
        .collect_request   (collect_request),
        .collect_address   (collect_address),
        .collect_data      (collect_data),
        .collect_grant     (collect_grant),
        .send_request      (send_request),
        .send_address      (send_address),
        .send_grant        (send_grant),
        .buffer_enable     (buffer_enable),
        .buffer_write      (buffer_write),
        .buffer_address    (buffer_address),
        .buffer_write_data (buffer_write_data)
    );

    sram_256x128 buffer (
        .clk        (clk_core),
        .enable     (buffer_enable),
        .write      (buffer_write),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data)
    );

    // transmit: buffer to staging FIFO to link
    transmit_sender #(
        .STAGING_DEPTH (STAGING_DEPTH)
    ) sender (
        .clk                  (clk_core),
        .reset                (staging_reset),
        .port_crossing_enable (port_crossing_enable),
        .command_valid        (tx_cmd_valid),
        .command_ready        (sender_ready),
        .command_header       (tx_cmd_header),
        .command_data         (tx_cmd_data),
        .command_slot         (tx_cmd_slot),
        .read_request         (send_request),
        .read_address         (send_address),
        .read_grant           (send_grant),
        .read_data            (buffer_read_data),
        .header               (transmit_header),
        .header_data          (transmit_header_data),
        .header_start_entries (transmit_start_entries),
        .header_toggle_shown  (transmit_header_toggle),
        .header_taken_toggle  (transmit_header_taken),
        .withdraw_valid       (tx_withdraw),
        .withdraw_ep          (tx_withdraw_ep),
        .withdraw_stream      (tx_withdraw_stream),
        .withdraw_any         (tx_withdraw_any),
        .withdraw_shown       (transmit_withdraw),
        .entry_valid          (transmit_entry_write),
        .entry_data           (transmit_entry_in),
        .entry_count          (transmit_write_count),
        .entry_pop_next       (transmit_pop_next),
        .sent                 (tx_sent),
        .sent_slot            (tx_sent_slot)
    );

    staging_fifo #(
        .WIDTH (133),
        .DEPTH (STAGING_DEPTH)
    ) transmit_staging (
        .write_clock          (clk_core),
        .write_reset          (staging_reset),
        .write_valid          (transmit_entry_write),
        .write_data           (transmit_entry_in),
        .write_full           (unused_transmit_full),
        .write_count          (transmit_write_count),
        .read_clock           (clk_port),
        .read_reset           (port_reset),
        .read_pop             (transmit_entry_pop),
        .read_valid           (transmit_entry_valid),
        .read_data            (transmit_entry_out),
        .read_count           (transmit_read_count),
        .port_crossing_enable (port_crossing_enable)
    );

    transmit_framer transmit_link (
        .clk                  (clk_port),
        .reset                (port_reset),
        .gate                 (port_gate),
        .header               (transmit_header),
        .header_data          (transmit_header_data),
        .header_start_entries (transmit_start_entries),
        .header_toggle_shown  (transmit_header_toggle),
        .header_taken_toggle  (transmit_header_taken),
        .withdraw_shown       (transmit_withdraw),
        .entry_valid          (transmit_entry_valid),
        .entry_data           (transmit_entry_out),
        .entry_count          (transmit_read_count),
        .entry_pop            (transmit_entry_pop),
        .pop_next             (transmit_pop_next),
        .tx_valid             (tx_valid),
        .tx_ready             (tx_ready),
        .tx_data              (tx_data),
        .tx_sop               (tx_sop),
        .tx_eop               (tx_eop),
        .tx_empty             (tx_empty)
    );

    // receive: link to staging FIFO to buffer
    receive_framer receive_link (
        .clk         (clk_port),
        .reset       (port_reset),
        .gate        (port_gate),
        .rx_valid    (rx_valid),
        .rx_ready    (rx_ready),
        .rx_data     (rx_data),
        .rx_sop      (rx_sop),
        .rx_eop      (rx_eop),
        .rx_empty    (rx_empty),
        .rx_error    (rx_error),
        .entry_valid (receive_entry_write),
        .entry_data  (receive_entry_in),
        .entry_full  (receive_write_full)
    );

    staging_fifo #(
        .WIDTH       (132),
        .DEPTH       (STAGING_DEPTH),
        .CORE_WRITES (1'b0)
    ) receive_staging (
        .write_clock          (clk_port),
        .write_reset          (port_reset),
        .write_valid          (receive_entry_write),
        .write_data           (receive_entry_in),
        .write_full           (receive_write_full),
        .write_count          (unused_receive_write_count),
        .read_clock           (clk_core),
        .read_reset           (staging_reset),
        .read_pop             (receive_entry_pop),
        .read_valid           (receive_entry_valid),
        .read_data            (receive_entry_out),
        .read_count           (unused_receive_read_count),
        .port_crossing_enable (port_crossing_enable)
    );

    receive_collector collector (
        .clk            (clk_core),
        .core_reset     (core_reset),
        .staging_reset  (staging_reset),
        .entry_valid    (receive_entry_valid),
        .entry_data     (receive_entry_out),
        .entry_pop      (receive_entry_pop),
        .write_request  (collect_request),
        .write_address  (collect_address),
        .write_data     (collect_data),
        .write_grant    (collect_grant),
        .packet_valid   (rx_packet_valid),
        .packet_ready   (rx_packet_ready),
        .packet_header  (rx_packet_header),
        .packet_stored  (rx_packet_stored),
        .packet_slot    (rx_packet_slot),
        .packet_error   (rx_packet_error),
        .release_valid  (rx_release_valid),
        .release_slot   (rx_release_slot),
        .free_slots     (rx_free_slots)
    );

endmodule
