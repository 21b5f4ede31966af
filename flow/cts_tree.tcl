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
# Fix the test muxes, clock gates and dividers beside the pin, because the tree builder moves each
# root's driver to the middle of its tree.
set clock_cells [get_cells {clocks.*_mux.* clocks.*_clock_gate.*}]
foreach inst [$block getInsts] {
    if {[string match clocks.*_mux.* [$inst getName]] || [string match clocks.*_clock_gate.* [$inst getName]] || [regexp {^clocks\.(port|reg)_divider} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
# The test muxes, clock gates and divider flops take the tree buffers' flavour, the muxes all alike
# so that the three roots stay matched.
set tree_tag [lindex [split [lindex $::env(CTS_BUFFERS) 0] _] end]
unset_dont_touch $clock_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clocks.*_mux.* $name] && ![string match clocks.*_clock_gate.* $name] && ![regexp {^clocks\.(port|reg)_divider} $name]} continue
    set master [[$inst getMaster] getName]
    set flavoured [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$tree_tag]
    if {$flavoured ne $master} {
        replace_cell [get_cells $name] [get_lib_cells */$flavoured]
        puts "clock cell $name: $master to $flavoured"
    }
}

# Place a cell beside a pin or a group of pins, legalized later
proc place_beside {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Drive the given loads of a net from a new buffer, and return the buffer
# The buffer sits at the mean of the loads' positions unless a position is given.
proc insert_driver {net loads master name {position {}}} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    set total_x 0
    set total_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {[llength $position]} {
        place_beside $buffer {*}$position
    } else {
        place_beside $buffer [expr {$total_x / [llength $loads]}] [expr {$total_y / [llength $loads]}]
    }
    return $buffer
}

# Buffer the clock pin beside it
# Every clock load of the pin, the three mux legs, the two clock gates and the divider flops, hangs
# on this root buffer, so the pin meets one buffer input.
set entry_master BUFx12f_ASAP7_75t_$tree_tag
set clock_bterm [$block findBTerm clk_core]
set pin_net [$clock_bterm getNet]
lassign [list [[$clock_bterm getBBox] xMax] [expr {([[$clock_bterm getBBox] yMin] + [[$clock_bterm getBBox] yMax]) / 2}]] pin_x pin_y
set entry_buffer [insert_driver $pin_net [$pin_net getITerms] $entry_master clkbuf_core_entry \
    [list [expr {$pin_x + [ord::microns_to_dbu 1.0]}] $pin_y]]
set entry_net [[$entry_buffer findITerm Y] getNet]
puts "clk_core pin buffered by [$entry_buffer getName], [llength [$entry_net getITerms]] loads on [$entry_net getName]"

# Give the divider flops a clock buffer of their own
set divider_clock_pins {}
foreach iterm [$entry_net getITerms] {
    if {[regexp {^clocks\.(port|reg)_divider} [[$iterm getInst] getName]] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend divider_clock_pins $iterm
    }
}
if {[llength $divider_clock_pins] != 3} {
    error "expected three divider flops on the clk_core pin, found [llength $divider_clock_pins]"
}
set divider_buffer [insert_driver $entry_net $divider_clock_pins BUFx4_ASAP7_75t_$tree_tag clkbuf_dividers]
puts "divider flops clocked by [$divider_buffer getName]"

# Drive each tree from a strong buffer beside its mux
# The mux's AO22x2 drove the trunk wire itself, about 19 fF, and took 57 ps at SS with a 106 ps
# slew on the core tree in a trial; the three buffers are alike so that the roots stay matched.
set root_master $::env(CTS_ROOT_DRIVER)
set root_nets {}
set root_drivers {}
foreach pin $root_pins {
    set mux [$block findInst [lindex [split $pin /] 0]]
    set mux_net [[$mux findITerm Y] getNet]
    set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    lassign [$mux getLocation] mux_x mux_y
    set driver [insert_driver $mux_net $loads $root_master [string map {. _} [$mux getName]]_driver \
        [list [expr {$mux_x + [ord::microns_to_dbu 1.0]}] $mux_y]]
    lappend root_drivers $driver
    lappend root_nets [[[$driver findITerm Y] getNet] getName]
}
puts "tree roots after the mux drivers: $root_nets"

# Legalize the new clock cells, then fix the mux drivers where they are
detailed_placement
foreach driver $root_drivers {
    $driver setPlacementStatus FIRM
}

set_dont_touch $clock_cells

clock_tree_synthesis -clk_nets $root_nets -root_buf [lindex $::env(CTS_BUFFERS) 0] -buf_list $::env(CTS_BUFFERS) \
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

# Hang each SRAM on a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of its own tree, so that it sits at a leaf's level without loading a leaf
# that already drives up to a cluster of flops.
set sram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set sram_index 0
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
    # Feed the SRAM buffer one level above the leaf buffers, because it drives the macro's large
    # clock pin and arrived about 55 ps after the core mean at the leaf level (run 09).
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent_buffer [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    if {$parent_buffer ne "NULL" && [string match BUF* [[[$parent_buffer getInst] getMaster] getName]]} {
        set leaf_buffer [$parent_buffer getInst]
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
    set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
    incr sram_index
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "hung %s on its own buffer %s, fed from %s, whose leaf buffer is %.1f um from the pin" \
        $name [$buffer getName] [$feed getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]
}
global_connect

# Legalize the tree buffers
detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $build/4_1_cts_tree.odb
