// Clocks, resets and phase

module clock_reset #(
    parameter int RESET_COPIES = 14
) (
    input  logic clk_core,
    input  logic rst_core_n,
    input  logic rst_port_n,
    input  logic rst_reg_n,
    input  logic divider_sync,
    input  logic test_mode,
    input  logic port_abort_busy,
    output logic clk_core_root,
    output logic clk_port_root,
    output logic clk_reg_root,
    output logic fabric_gate,
    output logic port_gate,
    output logic reg_gate,
    output logic core_reset,
    output logic port_reset,
    output logic [RESET_COPIES-1:0] port_reset_core,
    output logic reg_reset,
    output logic clk_port_phase,
    output logic clk_reg_phase,
    output logic port_crossing_enable,
    output logic reg_crossing_enable
);

    logic divider_load;
    logic port_divider;
    logic reg_divider;
    logic reg_divider_lag;
    logic port_divider_next;
    logic reg_divider_next;
    logic reg_divider_lag_next;
    logic port_enable;
    logic reg_enable;
    logic port_clock_gated;
    logic reg_clock_gated;
    logic reg_shadow;
    logic reg_shadow_lag;
    logic reg_shadow_next;
    logic reg_shadow_lag_next;
    logic fabric_reset;
    logic pin_core;
    logic port_reset_request;
    logic reg_reset_request;

    // sample divider_sync on the core tree
    // The dividers are clocked ahead of the core tree, so the pin is taken
    // into a core register first and loads them one core edge later.
    always_ff @(posedge clk_core_root) begin
        divider_load <= divider_sync;
    end

    // divide by 2 and by 4 from the pin clock, never reset
    // The load values are the phase one edge after divider_sync was sampled,
    // and equal the steady state, so a repeated divider_sync leaves dividers
    // that are already in phase untouched.
    assign port_divider_next = divider_load ? 1'b1 : ~port_divider;
    assign reg_divider_next = divider_load ? 1'b0 : ~reg_divider_lag;
    assign reg_divider_lag_next = divider_load ? 1'b1 : reg_divider;

    always_ff @(posedge clk_core) begin
        port_divider <= port_divider_next;
        reg_divider <= reg_divider_next;
        reg_divider_lag <= reg_divider_lag_next;
    end

    // pass every second and every fourth pin clock edge
    // The divided clocks are gated pin clocks, high for half a core period, so they carry
    // a clock gate's delay where a divider flop would add its clock-to-output and an inverter.
    // Each enable is high in the core cycle that ends with the divided clock's rising edge.
    assign port_enable = ~port_divider;
    assign reg_enable = ~reg_divider & ~reg_divider_lag;

    clock_gate port_clock_gate (
        .clock       (clk_core),
        .enable      (port_enable),
        .clock_gated (port_clock_gated)
    );

    clock_gate reg_clock_gate (
        .clock       (clk_core),
        .enable      (reg_enable),
        .clock_gated (reg_clock_gated)
    );

    // select the pin clock in test mode
    clock_mux core_mux (
        .clock_functional (clk_core),
        .clock_test       (clk_core),
        .select_test      (test_mode),
        .clock_out        (clk_core_root)
    );

    clock_mux port_mux (
        .clock_functional (port_clock_gated),
        .clock_test       (clk_core),
        .select_test      (test_mode),
        .clock_out        (clk_port_root)
    );

    clock_mux reg_mux (
        .clock_functional (reg_clock_gated),
        .clock_test       (clk_core),
        .select_test      (test_mode),
        .clock_out        (clk_reg_root)
    );

    // track the divider phases on the core tree
    assign reg_shadow_next = divider_load ? 1'b0 : ~reg_shadow_lag;
    assign reg_shadow_lag_next = divider_load ? 1'b1 : reg_shadow;

    always_ff @(posedge clk_core_root) begin
        clk_port_phase <= divider_load ? 1'b0 : ~clk_port_phase;
        reg_shadow <= reg_shadow_next;
        reg_shadow_lag <= reg_shadow_lag_next;
        clk_reg_phase <= ~reg_shadow_next & ~reg_shadow_lag_next;
    end

    // enable core-side crossing registers away from divided edges
    // A core register read on clk_port or clk_reg changes only at a core edge
    // that is not also a rising edge of that clock, so the capturing edge sees
    // the same value whether the divided clock arrives with the core clock or
    // a delta after it.
    always_ff @(posedge clk_core_root) begin
        port_crossing_enable <= divider_load ? 1'b1 : ~port_crossing_enable;
        reg_crossing_enable <= reg_shadow_next | reg_shadow_lag_next;
    end

    always_ff @(posedge clk_core_root) begin
        if (port_crossing_enable) begin
            port_reset_request <= core_reset | port_abort_busy;
        end
        if (reg_crossing_enable) begin
            reg_reset_request <= core_reset;
        end
    end

    // synchronize each reset pin in its own domain
    reset_sync core_sync (
        .clk           (clk_core_root),
        .reset_n       (rst_core_n),
        .reset_request (1'b0),
        .test_mode     (test_mode),
        .reset         (fabric_reset)
    );

    // force the fabric outputs low from rst_core_n as well
    // The fabric's subordinate is reset by the same pin, so its valid and
    // ready outputs also take the pin directly, as an asynchronous assert.
    // Shift mode bypasses that like the synchronizers.
    assign pin_core = ~rst_core_n & ~test_mode;
    assign fabric_gate = fabric_reset | pin_core;

    // force the link and register outputs low from the synchronized resets
    // The link layers and the register block are not reset with these pins
    // and keep sampling the outputs, so those change only at their own edge.
    assign port_gate = port_reset;
    assign reg_gate = reg_reset;

    // give the core logic its own copy of the reset
    // The synchronizer output then drives only the fabric pin gates, which
    // have half a core period left inside the block, and the logic resets one
    // core cycle after the fabric outputs are forced low.
    always_ff @(posedge clk_core_root) begin
        core_reset <= fabric_reset;
    end

    reset_sync port_sync (
        .clk           (clk_port_root),
        .reset_n       (rst_port_n),
        .reset_request (port_reset_request),
        .test_mode     (test_mode),
        .reset         (port_reset)
    );

    reset_sync reg_sync (
        .clk           (clk_reg_root),
        .reset_n       (rst_reg_n),
        .reset_request (reg_reset_request),
        .test_mode     (test_mode),
        .reset         (reg_reset)
    );

    // show the link reset to the core side one core cycle later
    // Both sides of a staging FIFO then leave reset on the same edge. Each
    // group of loads has its own copy of the flop, kept apart in synthesis,
    // because one flop driving every abort input missed setup at placement.
    for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_port_reset_copy
        (* keep *)
        always_ff @(posedge clk_core_root) begin
            port_reset_core[copy] <= port_reset;
        end
    end

endmodule
