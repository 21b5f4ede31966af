# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_stage 2_floorplan.odb
read_constraints constraints/func.sdc
check_constraints
check_macros
check_supplies
set block [ord::get_db_block]

# Routing layers and wire models
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
correct_wire_capacitance placement
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Global placement
set placement_options {-routability_driven -density 0.60}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options
write_db $build/3_1_global.odb

# Move the clock dividers, clock gates and test muxes next to the clk_core pin
# Before the trees exist, each mux output carries every register of its domain, so global
# placement pulls the muxes to the middle of the core, away from the pin and the dividers.
# Beside the pin the three roots start together, and the divided roots lose the long wire
# from the dividers.
set clock_pin [[$block findBTerm clk_core] getBBox]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set core_x0 [lindex [ord::get_core_area] 0]
set clock_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clocks.*_mux.* $name] || [string match clocks.*_clock_gate.* $name] || [regexp {^clocks\.(port|reg)_divider} $name]} {
        lappend clock_cells $inst
    }
}
# Take along the gates on the dividers' own nets, such as the next-state logic and the inverter
# between a divider and its mux, but not the loads of the mux outputs.
set root_nets {}
foreach inst $clock_cells {
    if {[string match clocks.*_mux.select_gate [$inst getName]]} {
        lappend root_nets [[$inst findITerm Y] getNet]
    }
}
foreach inst $clock_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $root_nets} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {![[$neighbour getMaster] isSequential] && $neighbour ni $clock_cells} {
                lappend clock_cells $neighbour
            }
        }
    }
}

# Sort the cells by name, since their handles sort by address
set clock_cells [lmap name [lsort -unique [lmap inst $clock_cells {$inst getName}]] {$block findInst $name}]
set offset 0
foreach inst $clock_cells {
    set x [ord::microns_to_dbu [expr {$core_x0 + 3.0 + 0.6 * ($offset % 4)}]]
    set y [expr {$pin_y + [ord::microns_to_dbu [expr {0.27 * ($offset / 4 - 1)}]]}]
    $inst setLocation $x $y
    incr offset
}
puts "moved [llength $clock_cells] clock cells beside the clk_core pin"

# Drop the partial blockages beside the macro pins once they have shaped global placement,
# because the detailed placer treats them as hard and would keep the hold buffers out.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Buffer the ports beside their pins, after the clock cells have moved, so that no port buffer
# goes along with them
buffer_signal_ports

# Give every tie load its own tie cell beside it
# Synthesis leaves one TIELO for the fixed AXI fields along the whole south edge, and its wire
# gave over 1 ns of slew at the slow corner.
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 [get_lib_pins */$tie_pin]
}

# Stop on any cell left unplaced
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
}

# Repair slew, capacitance and fanout, then join the new cells to the supplies
estimate_parasitics -placement
repair_electrical
global_connect
check_supplies

# Detailed placement, mirrored in a session of its own
detailed_placement
check_placement -verbose

# Repair the worst setup paths, then legalize again
if {![info exists ::env(PLACE_REPAIR_TIMING)] || $::env(PLACE_REPAIR_TIMING)} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -repair_tns 0 -verbose
    global_connect
    check_supplies
    detailed_placement
    check_placement -verbose
}

# Report timing with ideal clocks at both corners
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
    puts "worst slack by path group at the $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/3_place_hold_fast.rpt
foreach clock {clk_core clk_port clk_reg} {
    report_checks -path_delay max -corner slow -to [all_registers -clock $clock] -digits 1 \
        > $build/reports/3_place_setup_slow_$clock.rpt
}
report_design_area
report_cell_counts $build/reports/3_place_cells.txt

write_db $build/3_2_place.odb
