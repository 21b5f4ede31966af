# Shift-mode hold repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_check.tcl]

read_stage 6_1_eco_swapped.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the extracted wires, with estimates for the nets that the repair makes or changes
# The estimates go first, since reading the SPEF replaces them.
read_constraints_on_wires constraints/shift.sdc {
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $build/6_1_eco_before.spef
    }
}
puts "shift mode before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold with the kit's delay cells, as the stages before routing do
set cells_before [cell_masters]
set pins_before [net_pins]
set routed [lmap net [nets_to_route $block] {$net getName}]
global_route -start_incremental
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "shift mode after the repair, with estimated wires on the changed nets"
report_worst_slack -min -digits 1

# Place the new cells and take the wires off the nets they changed
place_changed_cells $cells_before
set changed [clear_changed_nets $pins_before]
global_route -end_incremental
set unrouted [check_routable [concat $routed $changed]]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] hold buffers for shift,\
    [llength $changed] nets changed, $unrouted nets to route again"

# Hand the changed nets to the functional repair, which estimates their wires again
set file [open $build/6_1_eco_shift_nets.txt w]
puts -nonewline $file [join $changed \n]
close $file
write_db $build/6_1_eco_shift.odb
