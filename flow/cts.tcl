# Clock trees

source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(CTS_INPUT)
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
estimate_parasitics -placement

# Unhook the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops.
# They are hung on the register tree of their own clock once it is built.
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clock_nets [$inst getName] [$pin getNet]
    $pin disconnect
}
puts "unhooked [dict size $sram_clock_nets] SRAM clock pins"

# Build the three trees
# The core tree starts at the core test mux and each divided tree at its own mux, so each is
# built apart and the divided roots are matched to the core tree below.
set root_pins {clocks.core_mux.select_gate/Y clocks.port_mux.select_gate/Y clocks.reg_mux.select_gate/Y}
set root_nets {}
foreach pin $root_pins {
    lappend root_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
puts "tree roots: $root_nets"
# Fix the test muxes and dividers beside the pin, because the tree builder moves each root's
# driver to the middle of its tree.
set clock_cells [get_cells clocks.*_mux.*]
foreach inst [$block getInsts] {
    if {[string match clocks.*_mux.* [$inst getName]] || [regexp {^clocks\.\w*divider} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
clock_tree_synthesis -clk_nets $root_nets -root_buf BUFx12_ASAP7_75t_L -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_OPTIONS) -repair_clock_nets -apply_ndr none

# Walk a tree from its root net and return its leaf nets, those that reach a register
proc tree_leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Hang each SRAM on the nearest leaf of its own tree
dict for {name net} $sram_clock_nets {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [tree_leaf_nets $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of [$net getName] for $name"
    }
    $pin connect $best
    puts [format "hung %s on %s, %.1f um from its driver" $name [$best getName] \
        [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build/4_1_cts_tree.odb

# Clock pins of the registers at the ends of paths between two clocks
proc register_clock_pin {pin} {
    set instance [$pin instance]
    foreach name {CLK clk} {
        set clock_pin [$instance find_pin $name]
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
            return $clock_pin
        }
    }
    error "no clock pin on [get_full_name $instance]"
}

proc crossing_clock_pins {from to} {
    set pins [dict create from {} to {}]
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach {side point} [list from [get_property $path startpoint] to [get_property $path endpoint]] {
            set clock_pin [register_clock_pin $point]
            dict set pins $side [get_full_name $clock_pin] $clock_pin
        }
    }
    return $pins
}

# Mean late arrival of the rising clock edge at the given clock pins, in ps
proc mean_latency {clock_pins} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach clock_pin $clock_pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
        set total [expr {$total + [$path arrival]}]
        incr count
    }
    if {$count == 0} {
        error "no crossing registers found"
    }
    return [expr {1e12 * $total / $count}]
}

# Crossing registers of each domain
proc crossing_registers {} {
    set core {}
    set divided [dict create clk_port {} clk_reg {}]
    foreach clock {clk_port clk_reg} {
        foreach {from to} [list clk_core $clock $clock clk_core] {
            set pins [crossing_clock_pins $from $to]
            set launch [dict values [dict get $pins from]]
            set capture [dict values [dict get $pins to]]
            if {$from eq "clk_core"} {
                lappend core {*}$launch
                dict lappend divided $clock {*}$capture
            } else {
                dict lappend divided $clock {*}$launch
                lappend core {*}$capture
            }
        }
    }
    return [list [lsort -unique $core] [dict map {clock pins} $divided {lsort -unique $pins}]]
}

# Put one delay buffer between a root driver and its tree, keeping the tree's net
proc add_root_buffer {driver_name base cell index} {
    set driver [$::block findInst $driver_name]
    set output [$driver findITerm Y]
    set tree_net [$output getNet]
    set name ${base}_delay_$index
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $::block ${name}_in]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree_net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    return $name
}

# Match each divided tree to the core tree at the crossing registers
# Delay goes in at the divided root until its mean latency is within 5 ps above or below the
# core tree's mean, which leaves room for the fast corner within the 20 ps target.
# The delay goes in after the muxes, which odb refuses on dont_touch cells.
set match_cell BUFx4_ASAP7_75t_L
unset_dont_touch $clock_cells
lassign [crossing_registers] core_pins divided_pins
puts "crossing registers: clk_core [llength $core_pins], [dict map {clock pins} $divided_pins {llength $pins}]"
set core_mean [mean_latency $core_pins]
foreach {clock root_pin} {clk_port clocks.port_mux.select_gate/Y clk_reg clocks.reg_mux.select_gate/Y} {
    set pins [dict get $divided_pins $clock]
    set added 0
    while {1} {
        set mean [mean_latency $pins]
        set offset [expr {$mean - $core_mean}]
        puts [format "%s: mean crossing latency %.1f ps, core %.1f ps, offset %.1f ps, %d buffers added" \
            $clock $mean $core_mean $offset $added]
        if {$offset > -5.0} break
        if {$added >= 20} {
            error "$clock is still $offset ps ahead of the core tree after 20 buffers"
        }
        set driver_name [expr {$added ? $name : [lindex [split $root_pin /] 0]}]
        set name [add_root_buffer $driver_name $clock $match_cell $added]
        incr added
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
    if {$offset > 20.0} {
        puts "warning: $clock arrives [format %.1f $offset] ps after the core tree at its crossing registers"
    }
}

set_dont_touch $clock_cells

# Report the trees at the slow corner
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
check_placement -verbose
report_cell_counts $build/reports/4_1_cts_cells.txt

write_db $build/4_1_cts.odb
