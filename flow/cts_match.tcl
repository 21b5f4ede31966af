# Clock tree matching

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_1_cts_tree.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_cells [get_cells {clocks.*_mux.* clocks.*_clock_gate.*}]

# Clock pins of the registers at the ends of paths between two clocks
proc instance_clock_pin {instance} {
    foreach name {CLK clk} {
        set clock_pin [$instance find_pin $name]
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
            return $clock_pin
        }
    }
    error "no clock pin on [get_full_name $instance]"
}

proc register_clock_pin {pin} {
    return [instance_clock_pin [$pin instance]]
}

# Registers of each domain, by the one clock that reaches each clock pin
# all_registers -clock also returns the registers behind the divided clocks' muxes.
proc domain_registers {} {
    set found [dict create clk_core {} clk_port {} clk_reg {}]
    foreach cell [all_registers -edge_triggered -cells] {
        set clock_pin [instance_clock_pin $cell]
        set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {[llength $clocks] == 1 && [dict exists $found $clocks]} {
            dict lappend found $clocks $cell
        }
    }
    return $found
}

proc crossing_clock_pins {registers from to} {
    set pins [dict create from {} to {}]
    set paths [find_timing_paths -from [dict get $registers $from] -to [dict get $registers $to] \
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

# Crossing registers of each domain: the launch and capture registers of the paths between
# that domain and clk_core, each side counted in its own domain
proc crossing_registers {} {
    set registers [domain_registers]
    dict for {clock cells} $registers {
        puts "$clock: [llength $cells] registers"
    }
    set crossing [dict create clk_core {} clk_port {} clk_reg {}]
    foreach clock {clk_port clk_reg} {
        foreach {from to} [list clk_core $clock $clock clk_core] {
            set pins [crossing_clock_pins $registers $from $to]
            dict lappend crossing $from {*}[dict values [dict get $pins from]]
            dict lappend crossing $to {*}[dict values [dict get $pins to]]
        }
    }
    # Sort the pins by name, because their handles sort by address
    return [dict map {clock pins} $crossing {
        set named [dict create]
        foreach pin $pins {
            dict set named [get_full_name $pin] $pin
        }
        lmap name [lsort [dict keys $named]] {dict get $named $name}
    }]
}

# Put a delay buffer between a pin and its net, on the pin's side, placed at the location given
# An output pin then drives the buffer, which drives the old net; an input pin is driven by the
# buffer, which the old net drives.
proc splice_buffer {iterm name location {master {}}} {
    if {$master eq ""} {
        set master $::match_cell
    }
    set old_net [$iterm getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    if {[$iterm isOutputSignal]} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $old_net
    } else {
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Put delay buffers between a root driver and its tree, keeping the tree's net
# The chain grows after the last buffer added to that root, and the buffers are legalized.
proc add_root_buffers {clock count} {
    global root_driver added_buffers
    for {set index 0} {$index < $count} {incr index} {
        set driver [$::block findInst [dict get $root_driver $clock]]
        add_stage $clock [$driver getLocation] $::match_cell
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Put one delay buffer of the given master after the last buffer of a root's chain, at a location
proc add_stage {clock location master} {
    global root_driver added_buffers
    set driver [$::block findInst [dict get $root_driver $clock]]
    set name ${clock}_delay_[dict get $added_buffers $clock]
    splice_buffer [$driver findITerm Y] $name $location $master
    dict set root_driver $clock $name
    dict incr added_buffers $clock
}

# Delay stages that drive wire, for a root that needs more than one pair's delay
# The register domain's chain of BUFx4 beside its mux was all cell delay, which shrinks by about a
# third from SS to FF, while the core tree carries about 95 ps of wire delay at SS, which does not:
# the register domain's crossing mean moved 28 to 33 ps earlier against the core's from SS to FF in
# runs 13 to 16. Here a tree buffer beside the mux leads, and pairs of tree buffers follow, one
# the given reach east of the mux and one beside it, so that each drives that length of wire, while a
# pair would end no more than 5 ps after the target. On run 15's tree database two pairs at 80 um took the
# estimated move of the chain against the core from 31.0 ps to under 1 ps, and the register
# domain's to about 10 ps with one BUFx4 after them.
proc add_wire_pairs {clock pins target reach} {
    set mux [$::block findInst [dict get {clk_port clocks.port_mux.select_gate clk_reg clocks.reg_mux.select_gate} $clock]]
    lassign [$mux getLocation] mux_x mux_y
    set beside [list $mux_x $mux_y]
    set far [list [expr {$mux_x + [ord::microns_to_dbu $reach]}] $mux_y]
    set mean [mean_latency $pins]
    set step 80.0
    set pairs 0
    while {$target - $mean > $step - 5.0} {
        if {$pairs == 0} {
            add_stage $clock $beside $::pair_cell
        }
        add_stage $clock $far $::pair_cell
        add_stage $clock $beside $::pair_cell
        incr pairs
        global_connect
        detailed_placement
        estimate_parasitics -placement
        set previous $mean
        set mean [mean_latency $pins]
        if {$pairs > 1} {
            set step [expr {$mean - $previous}]
        }
        puts [format "%s: %d wire pairs at %.0f um, crossing mean %.1f ps, target %.1f ps" \
            $clock $pairs $reach $mean $target]
        if {$pairs >= 6} break
    }
    return $mean
}

# Add buffers at a root until its crossing mean is no more than 5 ps early
# The delay buffers shrink more than the tree from SS to FF: in run 10, eight of them left the
# register domain 5.5 ps early at SS and 20.2 ps early at FF. So the slow-corner mean may end up
# to one buffer step, about 22 ps, late, which the overshoot stop at 20 ps still bounds.
# The first buffer also unloads the mux, so the step is measured from the second on, and only
# two thirds of the remaining estimate goes in at once.
proc raise_mean {clock pins target} {
    set mean [mean_latency $pins]
    set step 0.0
    while {$mean < $target - 5.0} {
        if {[dict get $::added_buffers $clock] >= 30} {
            error "$clock crossing mean is still [format %.1f [expr {$target - $mean}]] ps short after 30 buffers"
        }
        set count 1
        if {$step > 1.0} {
            set count [expr {max(1, int(0.67 * ($target - 5.0 - $mean) / $step))}]
        }
        set first [expr {[dict get $::added_buffers $clock] == 0}]
        add_root_buffers $clock $count
        set previous $mean
        set mean [mean_latency $pins]
        if {!$first} {
            set step [expr {($mean - $previous) / $count}]
        }
        puts [format "%s: %d buffers at the root, crossing mean %.1f ps, target %.1f ps" \
            $clock [dict get $::added_buffers $clock] $mean $target]
    }
    if {[dict get $::added_buffers $clock] > 0} {
        set mean [trim_buffer [dict get $::root_driver $clock] $pins $target]
    }
    if {$mean > $target + 20.0} {
        error [format "%s crossing mean overshot the target by %.1f ps" $clock [expr {$mean - $target}]]
    }
    return $mean
}

# Size the last delay buffer of a chain so that the crossing mean comes nearest the target
# A whole buffer moves the mean by about 22 ps at SS, so the loops above leave it anywhere from 5 ps
# early to one step late. The chain's last buffer drives the tree's root buffer alone, and its drive
# strength moves the mean by a few ps a size, which brings it within a few ps of the target.
proc trim_buffer {name pins target} {
    set vt [lindex [split $::match_cell _] end]
    set best_size ""
    set best_error 1e9
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
        if {![replace_cell $name ${size}_ASAP7_75t_$vt]} {
            error "$name cannot take ${size}_ASAP7_75t_$vt"
        }
        set error [expr {abs([mean_latency $pins] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_size $size
        }
    }
    replace_cell $name ${best_size}_ASAP7_75t_$vt
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_latency $pins]
    puts [format "%s sized to %s: crossing mean %.1f ps, target %.1f ps" $name $best_size $mean $target]
    return $mean
}

# A case script named by CTS_MATCH_CASE runs here, with the procedures and the open database, in
# place of the matching (make cts-match-cases)
if {[info exists ::env(CTS_MATCH_CASE)]} {
    source $::env(CTS_MATCH_CASE)
    return
}

# Put delay buffers on the test leg of a divided clock's mux, between the buffered pin and the
# mux input that shift mode selects
proc add_leg_buffers {clock count} {
    global added_leg_buffers
    set mux [$::block findInst [dict get {clk_port clocks.port_mux.select_gate clk_reg clocks.reg_mux.select_gate} $clock]]
    for {set index 0} {$index < $count} {incr index} {
        splice_buffer [$mux findITerm B1] ${clock}_test_delay_[dict get $added_leg_buffers $clock] [$mux getLocation]
        dict incr added_leg_buffers $clock
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Match the trees at the crossing registers
# The crossing means of the divided trees go within 5 ps of their targets, at the slow corner.
# A divided tree that arrives late gets delay at the core root, within CORE_DELAY_LIMIT, and one
# that is still more than the 20 ps limit after the core then stops the stage. An early one gets
# delay at its own root. The buffers go in after the muxes, which odb refuses on dont_touch cells.
# The delay buffers take the tree buffers' flavour: LVT buffers at an SLVT tree's root scale
# differently between corners, and left the register domain 25.6 ps early at FF (limit 20 ps) in
# run 10. In run 14, four LVT buffers in the register root's nine widened that domain's move from
# SS to FF by about 11 ps.
set tree_flavour [lindex [split [lindex $::env(CTS_BUFFERS) 0] _] end]
set match_cell BUFx4_ASAP7_75t_$tree_flavour
set pair_cell BUFx16f_ASAP7_75t_$tree_flavour

# Targets against the core's estimated crossing mean, in ps
# Run 16 routed run 15's trees with the clock-trunk rule of global routing, and its extracted
# crossing means came out later against the core's than the estimate that matched them, at SS in
# func, by 7.0 ps (port) and 1.8 ps (register), and at FF by 7.4 and -0.6 ps. With the core root's
# delay buffer and the register root's wire pairs, each domain's estimated mean moves by no more
# than about 6 ps from SS to FF and between the modes. The port domain aims at the core's mean,
# which puts its extracted means near +7 ps. The register domain aims 5 ps early: no run has
# extracted its wire pairs, and the ECO stage's trim can make a domain later but never earlier.
set target_offset [dict create clk_port 0.0 clk_reg -5.0]
# The register root's wire pairs reach this far east of its mux (um)
set pair_reach 80.0
unset_dont_touch $clock_cells
set root_driver [dict create clk_port clocks.port_mux.select_gate clk_reg clocks.reg_mux.select_gate]
set added_buffers [dict create clk_port 0 clk_reg 0]
set added_leg_buffers [dict create clk_port 0 clk_reg 0]
set crossing [crossing_registers]
set means [dict create]
foreach clock {clk_core clk_port clk_reg} {
    dict set means $clock [mean_latency [dict get $crossing $clock]]
    puts [format "%s: %d crossing registers, mean latency %.1f ps" $clock \
        [llength [dict get $crossing $clock]] [dict get $means $clock]]
}

# Delay at the core root for a late port tree
# The port tree alone came 12.4 ps after the core's mean on run 15's trees (estimated), and 21.5 ps
# once extracted in run 16, with no buffer of its own to take out. One buffer between the core mux
# and the core root driver moves every core sink alike; it is sized to bring the port domain
# nearest its target, of the sizes that move the core's crossing mean by no more than
# CORE_DELAY_LIMIT, since the core's latest sink must stay within the 350 ps insertion limit
# (331.8 ps extracted in run 16). On run 15's trees the sizes moved the core by 10.4 (BUFx6f) to
# 18.3 ps (BUFx4) at SS and by about two thirds of that at FF.
set core_delay_limit $::env(CORE_DELAY_LIMIT)
set core_delay_size none
set port_late [expr {[dict get $means clk_port] - [dict get $means clk_core] - [dict get $target_offset clk_port]}]
if {$port_late > 5.0} {
    set core_driver [$block findInst clocks_core_mux_select_gate_driver]
    set core_mux [$block findInst clocks.core_mux.select_gate]
    set buffer [splice_buffer [$core_driver findITerm A] clk_core_delay [$core_mux getLocation] \
        BUFx2_ASAP7_75t_$tree_flavour]
    global_connect
    detailed_placement
    set best_error $port_late
    foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
        set master ${size}_ASAP7_75t_$tree_flavour
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set core [mean_latency [dict get $crossing clk_core]]
        set port [mean_latency [dict get $crossing clk_port]]
        set error [expr {$port - $core - [dict get $target_offset clk_port]}]
        set moved [expr {$core - [dict get $means clk_core]}]
        puts [format "core root delay %s: core mean %+.1f ps, port %+.1f ps from its target" $size $moved $error]
        if {$moved <= $core_delay_limit && abs($error) < abs($best_error)} {
            set best_error $error
            set core_delay_size $master
        }
    }
    if {$core_delay_size eq "none"} {
        set net [[$buffer findITerm Y] getNet]
        [$core_driver findITerm A] disconnect
        [$core_driver findITerm A] connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    } else {
        $buffer swapMaster [[ord::get_db] findMaster $core_delay_size]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    foreach clock {clk_core clk_port clk_reg} {
        dict set means $clock [mean_latency [dict get $crossing $clock]]
    }
    puts [format "core root delay: %s, crossing means core %.1f, port %+.1f, register %+.1f ps" $core_delay_size \
        [dict get $means clk_core] [expr {[dict get $means clk_port] - [dict get $means clk_core]}] \
        [expr {[dict get $means clk_reg] - [dict get $means clk_core]}]]
}

foreach clock {clk_port clk_reg} {
    set late [expr {[dict get $means $clock] - [dict get $means clk_core]}]
    if {$late > 20.0} {
        error [format "%s crossing mean is %.1f ps after the core's, with the core root's delay at its limit" $clock $late]
    }
    set target [expr {[dict get $means clk_core] + [dict get $target_offset $clock]}]
    if {$clock eq "clk_reg"} {
        add_wire_pairs $clock [dict get $crossing $clock] $target $pair_reach
    }
    dict set means $clock [raise_mean $clock [dict get $crossing $clock] $target]
}
foreach clock {clk_core clk_port clk_reg} {
    puts [format "%s: crossing mean %.1f ps after %d matching buffers" $clock [dict get $means $clock] \
        [expr {$clock eq "clk_core" ? ($core_delay_size ne "none") : [dict get $added_buffers $clock]}]]
}

# Match the test legs for shift mode
# With test_mode high the divided trees take the pin clock through their muxes' test legs and
# skip the divider branch, so each leg gets delay until its crossing mean meets the core's again.
set_case_analysis 1 [get_ports test_mode]
# The legs take the same offsets, and the roots' rule: no more than 5 ps early.
set core_shift [mean_latency [dict get $crossing clk_core]]
foreach clock {clk_port clk_reg} {
    set leg_target [expr {$core_shift + [dict get $target_offset $clock]}]
    set mean [mean_latency [dict get $crossing $clock]]
    puts [format "%s with test_mode high: crossing mean %.1f ps, target %.1f ps" $clock $mean $leg_target]
    set step 0.0
    while {$mean < $leg_target - 5.0} {
        if {[dict get $added_leg_buffers $clock] >= 12} {
            error [format "%s test leg is still %.1f ps early after 12 buffers" $clock [expr {$leg_target - $mean}]]
        }
        set count 1
        if {$step > 1.0} {
            set count [expr {max(1, int(0.67 * ($leg_target - 5.0 - $mean) / $step))}]
        }
        add_leg_buffers $clock $count
        set previous $mean
        set mean [mean_latency [dict get $crossing $clock]]
        set step [expr {($mean - $previous) / $count}]
        puts [format "%s: %d buffers on the test leg, crossing mean %.1f ps with test_mode high" $clock \
            [dict get $added_leg_buffers $clock] $mean]
    }
    if {[dict get $added_leg_buffers $clock] > 0} {
        set last ${clock}_test_delay_[expr {[dict get $added_leg_buffers $clock] - 1}]
        set mean [trim_buffer $last [dict get $crossing $clock] $leg_target]
    }
    if {$mean > $leg_target + 20.0} {
        error [format "%s test leg overshot its target by %.1f ps" $clock [expr {$mean - $leg_target}]]
    }
}
unset_case_analysis [get_ports test_mode]

set_dont_touch $clock_cells

# Report the trees at the slow corner
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
check_placement -verbose
report_cell_counts $build/reports/4_1_cts_cells.txt

write_db $build/4_1_cts.odb
