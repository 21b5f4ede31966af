# Netlist, constraints and parasitics read-back

fconfigure stdout -buffering line
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
cd $::env(PROJECT_DIR)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Read the slow corner's Liberty
set libraries 0
foreach vt $::env(FLOW_VT) {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
    if {![llength $libs]} {
        error "no SS Liberty for $vt"
    }
    foreach lib $libs {
        read_liberty $lib
        incr libraries
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
    incr libraries
}
puts "read $libraries SS libraries"

# Read the netlist without physical cells
read_verilog $views/stream_engine.v
link_design stream_engine
puts "read $views/stream_engine.v: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Read the SS parasitics; every driver with a load must be annotated
# The clock tree's dummy loads and the SRAMs' unused outputs drive no net and stay unannotated.
read_spef $views/stream_engine_ss.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation summary after reading $views/stream_engine_ss.spef"
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts "read $views/stream_engine_ss.spef: $unannotated drivers unannotated, [llength $loaded] of them with a load"
foreach name [lrange $loaded 0 9] {
    fail "no parasitics for $name, which drives a load"
}

# Read the mode's written constraints, stopping on any query that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc $views/stream_engine_$mode.sdc
foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set propagated [llength [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? 1 : [continue]}}]]
puts "read $views/stream_engine_$mode.sdc: clocks $clocks, $propagated of [llength $clocks] propagated"
if {$propagated != [llength $clocks]} {
    fail "$mode: a clock is ideal in the written constraints"
}

# Stop on endpoints and ports that no constraint reaches
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    puts $report
    fail "$mode: check_setup is not clean"
}

# Report the worst slack of the mode at SS
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s at SS: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $setup $hold]

puts "views check ($mode netlist, constraints and parasitics): [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
