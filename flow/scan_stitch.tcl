# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_place.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set chain_count 16
set tolerance 0.10
set balance_scope all
if {[info exists ::env(SCAN_BALANCE_SCOPE)] && $::env(SCAN_BALANCE_SCOPE) ne ""} {
    set balance_scope $::env(SCAN_BALANCE_SCOPE)
}
if {$balance_scope ni {all domain}} {
    error "SCAN_BALANCE_SCOPE is $balance_scope, not all or domain"
}

# Group the scan flops by the clock that reaches their clock pins
# all_registers -clock ignores the case analysis on test_mode, so each clock pin is asked instead.
set clocks {clk_core clk_port clk_reg}
foreach clock $clocks {
    set flops($clock) {}
}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set reaching [lmap clock [get_property [$cell find_pin CLK] clocks] {get_name $clock}]
    if {[llength $reaching] != 1 || $reaching ni $clocks} {
        error "[$inst getName] is clocked by {$reaching}, not by exactly one of $clocks"
    }
    set domain([$inst getName]) $reaching
    lappend flops($reaching) $inst
}
set scan_total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![info exists domain([$inst getName])]} {
        error "no clock of $clocks reaches [$inst getName]"
    }
    incr scan_total
}
foreach clock $clocks {
    puts "$clock: [llength $flops($clock)] scan flops"
}

# Name the first stage of every reset synchronizer
set first_stages {}
foreach port [get_ports rst_*] {
    set stages {}
    foreach cell [sta::get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs all] {
        set inst [sta::sta_to_db_inst $cell]
        # The output ports that the reset gates drive come back as the top cell
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] isSequential]} {
            lappend stages [$inst getName]
        }
    }
    if {![llength $stages]} {
        error "no flop samples [get_full_name $port]"
    }
    puts "synchronizer first stage on [get_full_name $port]: [join $stages {, }]"
    lappend first_stages {*}$stages
}

# List every way of sharing the chains among the domains
proc allotments {domain_count chains} {
    if {$domain_count == 1} {
        return [list [list $chains]]
    }
    set result {}
    for {set count 1} {$count <= $chains - $domain_count + 1} {incr count} {
        foreach rest [allotments [expr {$domain_count - 1}] [expr {$chains - $count}]] {
            lappend result [list $count {*}$rest]
        }
    }
    return $result
}

# Split a domain's flops into chains that differ by one flop at most
proc chain_lengths {flop_count chains} {
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend lengths [expr {$flop_count / $chains + ($index < $flop_count % $chains)}]
    }
    return $lengths
}

# Compare two lists of deviations, each sorted largest first, element by element
proc precedes {left right} {
    foreach a $left b $right {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

# Take the allotment with the smallest deviations from the mean length, largest first
# When one domain is too small for any allotment, this still balances the chains of the others.
set active {}
foreach clock $clocks {
    if {[llength $flops($clock)]} {
        lappend active $clock
    }
}
set mean [expr {double($scan_total) / $chain_count}]
set best_deviations {}
foreach allotment [allotments [llength $active] $chain_count] {
    set deviations {}
    foreach clock $active count $allotment {
        if {$count > [llength $flops($clock)]} {
            set deviations inf
            break
        }
        foreach length [chain_lengths [llength $flops($clock)] $count] {
            lappend deviations [expr {abs($length - $mean) / $mean}]
        }
    }
    if {"inf" in $deviations} continue
    set deviations [lsort -real -decreasing $deviations]
    if {![llength $best_deviations] || [precedes $deviations $best_deviations]} {
        set best_deviations $deviations
        set best $allotment
    }
}
set best_spread [lindex $best_deviations 0]

# Report the lengths by domain and stop on a spread over the tolerance
puts [format "scan chains: %d flops in %d chains, mean length %.1f" $scan_total $chain_count $mean]
set domain_spread 0.0
foreach clock $active count $best {
    set lengths [chain_lengths [llength $flops($clock)] $count]
    set domain_mean [expr {double([llength $flops($clock)]) / $count}]
    foreach length $lengths {
        set domain_spread [expr {max($domain_spread, abs($length - $domain_mean) / $domain_mean)}]
    }
    puts [format "  %-8s %6d flops in %2d chains of %s" $clock [llength $flops($clock)] $count \
        [join [lsort -unique -integer $lengths] " and "]]
}
puts [format "scan chain spread: %.1f%% from the mean of all chains, %.1f%% within a domain, limit %.0f%%" \
    [expr {100 * $best_spread}] [expr {100 * $domain_spread}] [expr {100 * $tolerance}]]
if {$best_spread > $tolerance} {
    if {$balance_scope ne "domain"} {
        error "scan chains spread [format %.1f [expr {100 * $best_spread}]]% from the mean length;\
            set SCAN_BALANCE_SCOPE=domain to balance within each domain only"
    }
    puts "scan chain balance: within each domain only, as SCAN_BALANCE_SCOPE=domain asks"
} else {
    puts "scan chain balance: every chain within [format %.0f [expr {100 * $tolerance}]]% of the mean of all chains"
}
if {$domain_spread > $tolerance} {
    error "scan chains spread [format %.1f [expr {100 * $domain_spread}]]% within a domain"
}

# Return the index of a point on a Hilbert curve of side 2^order
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order each domain's flops along Hilbert curves over squares of the core, west to east
# A curve of this form enters its square at the south-west corner and leaves at the south-east
# one, so the squares join end to end.
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set square [expr {$core_y1 - $core_y0}]
set order 10
set cells_per_micron [expr {((1 << $order) - 1) / $square}]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set chains {}
foreach clock $active count $best {
    set keyed {}
    foreach inst $flops($clock) {
        lassign [centre $inst] x y
        set tile [expr {int(($x - $core_x0) / $square)}]
        set column [expr {min((1 << $order) - 1, int(($x - $core_x0 - $tile * $square) * $cells_per_micron))}]
        set row [expr {min((1 << $order) - 1, int(($y - $core_y0) * $cells_per_micron))}]
        set key [expr {$tile * (1 << (2 * $order)) + [hilbert_index $order $column $row]}]
        lappend keyed [list $key [$inst getName] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]

    # End each chain at its end nearer the west edge, where the scan pins are, so that the longer
    # pin wire is the scan_in one, driven from outside the block.
    set start 0
    foreach length [chain_lengths [llength $ordered] $count] {
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        if {[lindex [centre [lindex $members 0]] 0] < [lindex [centre [lindex $members end]] 0]} {
            set members [lreverse $members]
        }
        lappend chains [list $clock $members]
        incr start $length
    }
}

# Stop on a synchronizer first stage in any chain
foreach entry $chains {
    foreach inst [lindex $entry 1] {
        if {[$inst getName] in $first_stages} {
            error "synchronizer first stage [$inst getName] is in a scan chain"
        }
    }
}
puts "no synchronizer first stage in a chain"

# Free the scan_out ports from their constant drivers
set freed {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "no scan_out\[$index\] port"
    }
    if {[$port getNet] ne "NULL"} {
        lappend freed [$port getNet]
    }
    $port disconnect
}

# Stitch scan_in to the first SI, each QN to the next SI
set link_length 0.0
set longest_link 0.0
set index 0
foreach entry $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "no scan_in\[$index\] port"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    set previous {}
    set position 0
    foreach inst [lindex $entry 1] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_link$position"]
            [$inst findITerm QN] connect $net
        }
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set link_length [expr {$link_length + $length}]
            set longest_link [expr {max($longest_link, $length)}]
        }
        set previous $inst
        incr position
    }
    incr index
}
puts [format "scan links: %.0f um between flops, longest %.1f um" $link_length $longest_link]

# Remove the tie cells and buffers that drove only those ports
set removed 0
set destroyed [dict create]
while {[llength $freed]} {
    set freed [lassign $freed net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        lappend freed {*}$inputs
        incr removed
    }
}
puts "removed $removed tie cells and buffers that drove the scan_out ports"

# Drive each scan_out port through a gate beside the last flop
# The gate keeps the long wire to the pin off the last flop's functional output, and it holds
# the port low while scan_en is low, since the last flop of a chain may have no reset and the
# port would otherwise be unknown after a functional reset.
set flavour [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set buffer_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$flavour]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach entry $chains {
    set last [lindex $entry 1 end]
    set name "scan_out\[$index\]"
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        error "net $name still has connections after the sweep"
    }
    set net [odb::dbNet_create $block $name]
    [$block findBTerm $name] connect $net
    set buffer [odb::dbInst_create $block $buffer_master scan_out${index}_gate]
    [$buffer findITerm A] connect [[$last findITerm QN] getNet]
    [$buffer findITerm B] connect $scan_enable
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    incr index
}

# Write the chain file for the shift simulation, with names as the netlist writer spells them
file mkdir $build/reports
set out [open $build/reports/scan_chains.txt w]
puts $out "# scan chains from scan_in\[i\] to scan_out\[i\], first flop first: chain domain length"
set index 0
foreach entry $chains {
    lassign $entry clock members
    puts $out "chain $index $clock [llength $members]"
    foreach inst $members {
        puts $out "    [string map {\\ {}} [$inst getName]]"
    }
    incr index
}
close $out
puts "wrote $build/reports/scan_chains.txt"

# Buffer the long port wires, then legalize
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
global_connect
check_supplies
estimate_parasitics -placement
repair_design
global_connect
check_supplies
detailed_placement
check_placement -verbose

write_db $build/3_3_stitch.odb
