# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_2_scan_swap.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, and the M8 and M9 mesh with the block pins on M9
# M6 and M8 both run east to west, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the via pitches above M6: pdngen's default arrays break the V6 spacing rule and the
# M8 to M9 wiring rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the M4 supply pins, joined to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
    -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the clock muxes' and clock gates' kit cells as written, once their supplies are connected
set clock_cells [get_cells {clocks.*_mux.* clocks.*_clock_gate.*}]
set_dont_touch $clock_cells
puts "dont_touch on [llength $clock_cells] clock mux and clock gate cells"

# Check the grid and every supply pin
check_supplies
# M8 and M9 have no resistance in the platform's RC table, which stops the grid analysis;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/2_3_pdn_$net.rpt
}

write_db $build/2_floorplan.odb
