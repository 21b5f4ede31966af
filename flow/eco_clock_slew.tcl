# Clock-pin slew at TT on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_check.tcl]

# The sign-off holds every register clock pin to 60 ps of slew at TT, and the repairs before it
# hold clock nets only to Liberty's 320 ps, so a register that the tree builder leaves alone on a
# branch net far from its driver can miss. Each register clock pin over CLOCK_SLEW_AIM gets a
# clock buffer of its own beside it, fed from the pin's net, and this session writes the database
# with the buffers placed and the changed nets' wires taken off; it writes nothing when no pin is
# over the aim. The ECO stage runs it again on its extracted result as a check.
set placed $build/6_1_eco_clock_placed.odb
if {$corners ne "typical"} {
    error "ECO: the clock-pin slew is judged at TT alone, FLOW_CORNERS is '$corners'"
}
read_stage $::env(ECO_CLOCK_SLEW_IN)
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_constraints_on_wires constraints/func.sdc {
    read_spef -corner typical $build/$::env(ECO_CLOCK_SLEW_SPEF)
}

# Register clock pins over the aim, worst first
proc clock_pins_over {aim} {
    set over {}
    set worst 0.0
    set pins [all_registers -clock_pins]
    if {![llength $pins]} {
        error "ECO: no register clock pin in the timing graph"
    }
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $aim} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    puts [format "ECO: %d register clock pins, worst slew %.1f ps at TT, %d over %.1f ps" \
        [llength $pins] $worst [llength $over] $aim]
    return [lsort -real -decreasing -index 1 $over]
}

# With ECO_CLOCK_SLEW_CHECK set, stop on any pin over CLOCK_SLEW_LIMIT, the sign-off's 60 ps
# The session runs as openroad's script, where a return outside a procedure is an error, so each
# case ends by falling through.
set check [expr {[info exists ::env(ECO_CLOCK_SLEW_CHECK)] && [string is true -strict $::env(ECO_CLOCK_SLEW_CHECK)]}]
if {$check} {
    set over [clock_pins_over $::env(CLOCK_SLEW_LIMIT)]
    if {[llength $over]} {
        error "ECO: [llength $over] register clock pins over $::env(CLOCK_SLEW_LIMIT) ps at TT, worst [lindex $over 0]"
    }
    puts "ECO: no register clock pin over $::env(CLOCK_SLEW_LIMIT) ps at TT"
} else {
    file delete $placed
    set over [clock_pins_over $::env(CLOCK_SLEW_AIM)]
    if {![llength $over]} {
        puts "ECO: no clock buffer needed"
    }
}
if {!$check && [llength $over]} {
    # Buffer each pin over the aim from its own net, beside its register
    set cell [get_lib_cells $::env(CLOCK_SLEW_BUFFER)]
    if {$cell eq ""} {
        error "ECO: no cell $::env(CLOCK_SLEW_BUFFER)"
    }
    set cells_before [cell_masters]
    set pins_before [net_pins]
    set routed [lmap net [nets_to_route $block] {$net getName}]
    global_route -start_incremental
    set index 0
    foreach entry $over {
        lassign $entry name slew
        set pin [get_pins $name]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [$inst getBBox]
        set x [expr {[ord::dbu_to_microns [$box xMin]]}]
        set y [expr {[ord::dbu_to_microns [$box yMin]]}]
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
            -buffer_name eco_clock_slew_$index -net_name eco_clock_slew_net_$index
        puts [format "ECO: %s at %.1f ps: buffer eco_clock_slew_%d (%s) at (%.3f, %.3f) um" \
            $name $slew $index [get_name $cell] $x $y]
        incr index
    }

    # Place the new buffers with every other cell locked and take the wires off the changed nets
    # The new nets are clock nets, routed on the clock layers as the tree's are.
    place_changed_cells $cells_before
    set changed [clear_changed_nets $pins_before]
    foreach net $changed {
        set db_net [$block findNet $net]
        if {[$db_net getSigType] ne "CLOCK"} {
            $db_net setSigType CLOCK
        }
    }
    global_route -end_incremental
    set unrouted [check_routable [concat $routed $changed]]
    puts "ECO: $index clock buffers added, [llength $changed] nets changed ([join $changed {, }]),\
        $unrouted nets to route again"
    write_db $placed
}
