# Functional mode constraints (ps, fF)

# Core clock
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clocks
# clk_port is the pin clock through a clock gate that passes every second rising edge, so it is
# high for half a core period. It is defined on its test mux output, where the tree starts, and
# its source latency runs from the pin through the clock gate and the mux.
create_generated_clock -name clk_port -source [get_ports clk_core] -edges {1 2 5} [get_pins clocks.port_mux.select_gate/Y]
set_clock_uncertainty -setup 75 [get_clocks clk_port]
set_clock_uncertainty -hold 10 [get_clocks clk_port]

# clk_reg passes every fourth rising edge, and is defined on its test mux output like clk_port.
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {1 2 9} [get_pins clocks.reg_mux.select_gate/Y]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Test controls
# test_mode is static in functional operation and tied low by the top, so the test muxes pass the
# divided clocks and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# scan_en is static in functional operation and tied low by the top, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single Liberty view with no corners, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]
set_load 5 [get_ports -filter "direction == output" link*]
set_load 10 [get_ports -filter "direction == output" reg_*]
set_load 10 [get_ports {clk_port_phase clk_reg_phase scan_out[*]}]

source /opt/signoff/sdc.tcl

# Fabric interface on clk_core
set fabric_clock [at_mean_arrival clk_core]
set_input_delay {*}$fabric_clock -max 625 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$fabric_clock -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$fabric_clock -max 625 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$fabric_clock -min 0 [get_ports -filter "direction == output" m_axi_*]

# Divider load and phase outputs on clk_core
set_input_delay {*}$fabric_clock -max 625 [get_ports divider_sync]
set_input_delay {*}$fabric_clock -min 0 [get_ports divider_sync]
set_output_delay {*}$fabric_clock -max 625 [get_ports {clk_port_phase clk_reg_phase}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {clk_port_phase clk_reg_phase}]

# Link interfaces on clk_port
set link_clock [at_mean_arrival clk_port]
set_input_delay {*}$link_clock -max 1000 [get_ports -filter "direction == input" link*]
set_input_delay {*}$link_clock -min 0 [get_ports -filter "direction == input" link*]
set_output_delay {*}$link_clock -max 1000 [get_ports -filter "direction == output" link*]
set_output_delay {*}$link_clock -min 0 [get_ports -filter "direction == output" link*]

# Register port on clk_reg
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 2250 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$register_clock -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register_clock -max 2250 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register_clock -min 0 [get_ports -filter "direction == output" reg_*]

# Resets
set reset_pins [get_ports {rst_core_n rst_port_n rst_reg_n}]
set_input_delay 0 -clock clk_core $reset_pins

# The reset pins are asynchronous, and each enters the first stage of its two-flop synchronizer.
# Bound the pin-to-register delay to one core period, not counting clock latency.
set_max_delay 1250 -ignore_clock_latency -from $reset_pins

# No hold check on the reset pins: the second synchronizer stage resolves a sample taken at the edge.
set_false_path -hold -from $reset_pins

# No timing from rst_core_n to the fabric's valid and ready outputs
# The pin forces these five outputs low through one gate, at once, because the fabric's
# subordinate is reset by the same pin and samples nothing while it is in reset. The outputs are
# released by the core synchronizer's flop, and that path is timed. Every other output changes
# only at an edge of its own clock.
set_false_path -from [get_ports rst_core_n] -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid m_axi_bready m_axi_rready}]

# Scan ports in functional mode
# scan_in reaches only scan-data inputs, which functional mode never selects, and scan_out is a
# chain output. Time them at half a core period so that no port is left without a delay.
set scan_ports_in [get_ports scan_in[*]]
set scan_ports_out [get_ports scan_out[*]]
set_input_delay {*}$fabric_clock -max 625 $scan_ports_in
set_input_delay {*}$fabric_clock -min 0 $scan_ports_in
set_output_delay {*}$fabric_clock -max 625 $scan_ports_out
set_output_delay {*}$fabric_clock -min 0 $scan_ports_out
