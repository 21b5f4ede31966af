# Checks of the ECO stage's edits

# Each cell's master, place and orientation, from the open database
proc cell_masters {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Stop unless the edits between two cell_masters lists are threshold swaps alone: no cell added,
# removed, moved or turned, and each changed master the same kit cell in another flavour.
# Returns the number of cells swapped.
proc check_threshold_swap {before after} {
    if {[dict size $after] != [dict size $before]} {
        error "ECO: the cell count changed from [dict size $before] to [dict size $after]"
    }
    set swapped 0
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            error "ECO: $name was added"
        }
        lassign [dict get $before $name] master location orient
        lassign $cell new_master new_location new_orient
        if {$location ne $new_location || $orient ne $new_orient} {
            error "ECO: $name moved from $location $orient to $new_location $new_orient"
        }
        if {$master eq $new_master} continue
        if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> cell_name] ||
                ![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $new_master -> new_cell_name] ||
                $cell_name ne $new_cell_name} {
            error "ECO: $name went from $master to $new_master, not the same cell in another flavour"
        }
        incr swapped
    }
    return $swapped
}

# The nets of a block that have wires, or guides for the router to give them wires
proc nets_to_route {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Stop if any net of a nets_to_route list has no wires, leaving out the nets named in $except;
# returns the number of nets checked
proc check_wires_kept {nets {except {}}} {
    set skip [dict create]
    foreach name $except {
        dict set skip $name 1
    }
    set checked 0
    set lost 0
    foreach net $nets {
        if {[dict exists $skip [$net getName]]} continue
        incr checked
        if {[$net getWire] eq "NULL"} {
            if {$lost < 5} {
                puts "ECO: [$net getName] lost its wires"
            }
            incr lost
        }
    }
    if {$lost} {
        error "ECO: $lost nets lost their wires"
    }
    return $checked
}

# Each signal net's pins, with their cells' masters and places, and its ports, so that the nets
# an edit touches can be found afterwards
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend list [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Take the wires off every net whose pins changed, moved or are new, and return the nets' names
# The router keeps a net's old wires, so a changed net is routed again only without them.
proc clear_changed_nets {pins_before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name list} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
    return $changed
}

# Stop if any net named in $names that has two pins or more has neither wires nor guides, and
# return the number of those without wires, which the detailed route is to give them
# The resizer's trial edits take the wires off nets that it then restores, and the incremental
# global route gives those nets new guides, so a net without wires is lost only without guides.
proc check_routable {names} {
    set block [ord::get_db_block]
    set unrouted 0
    set lost 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]]} {
            incr unrouted
            continue
        }
        if {$lost < 5} {
            puts "ECO: $name lost its wires and has no guides"
        }
        incr lost
    }
    if {$lost} {
        error "ECO: $lost nets lost their wires and have no guides to route them again"
    }
    return $unrouted
}

# Place the new and resized cells with every other cell locked where it stands
proc place_changed_cells {cells_before} {
    set db [ord::get_db]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        set master [$db findMaster [lindex [dict get $cells_before $name] 0]]
        if {[$master getWidth] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_supplies
    check_placement -verbose
}

# The pins that a detailed route log names in DRT-1231 (a pin without an access point)
proc access_point_pins {log} {
    set file [open $log]
    set text [read $file]
    close $file
    set pins {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

# Route the changes in sessions of their own, at most $tries, from the database $input in the
# build folder to $output, with the wires taken off the nets of $pins from the start; returns the
# pins whose nets were routed again for DRT-1231
# The router loads each routed net that crosses a tile with the pins that its old wires land on,
# and stops with DRT-1231 when none of such a pin's access points lies in the tile, which happens
# where the access points differ from those that the wires were routed to. Taking that net's wires
# off lets the router route it from its guides, so each try clears the nets that the one before
# named.
proc route_changes {input output tries {pins {}}} {
    set pin_file $::build/[file rootname $output]_pins.txt
    for {set try 1} {1} {incr try} {
        set file [open $pin_file w]
        puts -nonewline $file [join $pins \n]
        close $file
        set log $::build/logs/[file tail [file rootname $output]]_route_$try.log
        puts "ECO: detailed route, try $try of $tries, [llength $pins] nets cleared for DRT-1231"
        set start [clock seconds]
        set failed [catch {exec env ECO_ROUTE_IN=$input ECO_ROUTE_OUT=$output ECO_ROUTE_PINS=$pin_file \
                openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
                $::project/flow/eco_route.tcl |& tee $log >@ stdout} message]
        puts "ECO: detailed route, try $try done in [expr {[clock seconds] - $start}] s"
        if {!$failed} {
            return $pins
        }
        set found [lmap pin [access_point_pins $log] {expr {$pin in $pins ? [continue] : $pin}}]
        if {![llength $found]} {
            error "ECO: detailed route failed on try $try of $tries ($log): $message"
        }
        if {$try >= $tries} {
            error "ECO: detailed route stopped on DRT-1231 at [join $found {, }] on try $try of $tries"
        }
        puts "ECO: DRT-1231 on [join $found {, }]; their nets are routed again"
        lappend pins {*}$found
    }
}

# Read the crossing-mean tables that eco_trim.tcl wrote for each corner
# Returns {base {corner mode domain ps} swaps {domain {name {master other {corner mode ps}}}}
# core {name {master other {corner mode domain ps}}}}. A core line's swap moves both domains.
proc read_trim_tables {files} {
    set tables [dict create base {} swaps {} core {}]
    foreach {corner path} $files {
        set file [open $path]
        set lines [split [string trim [read $file]] \n]
        close $file
        if {![llength $lines]} {
            error "ECO: $path holds no crossing means"
        }
        foreach line $lines {
            switch [lindex $line 0] {
                base {
                    lassign $line kind mode values
                    dict for {domain value} $values {
                        dict set tables base $corner $mode $domain $value
                    }
                }
                swap {
                    lassign $line kind mode domain name master other delta
                    dict set tables swaps $domain $name master $master
                    dict set tables swaps $domain $name other $other
                    dict set tables swaps $domain $name delta $corner $mode $delta
                }
                core {
                    lassign $line kind mode name master other deltas
                    dict set tables core $name master $master
                    dict set tables core $name other $other
                    foreach domain {clk_port clk_reg} {
                        if {![dict exists $deltas $domain]} {
                            error "ECO: unparsed line in $path: $line"
                        }
                        dict set tables core $name delta $corner $mode $domain [dict get $deltas $domain]
                    }
                }
                default {
                    error "ECO: unparsed line in $path: $line"
                }
            }
        }
    }
    return $tables
}

# The largest distance of a domain's crossing means from the core's over every corner and mode,
# with the swaps of $chosen and the core root chain's swaps of $core_chosen added
proc trim_distance {tables domain chosen {core_chosen {}}} {
    set worst 0.0
    dict for {corner modes} [dict get $tables base] {
        dict for {mode domains} $modes {
            set value [dict get $domains $domain]
            foreach name $chosen {
                set value [expr {$value + [dict get $tables swaps $domain $name delta $corner $mode]}]
            }
            foreach name $core_chosen {
                set value [expr {$value + [dict get $tables core $name delta $corner $mode $domain]}]
            }
            set worst [expr {max($worst, abs($value))}]
        }
    }
    return $worst
}

# Every subset of a list, the empty one first
proc subsets {names} {
    if {[llength $names] > 16} {
        error "ECO: [llength $names] buffers, too many to try every set"
    }
    set result {}
    for {set mask 0} {$mask < (1 << [llength $names])} {incr mask} {
        set chosen {}
        for {set bit 0} {$bit < [llength $names]} {incr bit} {
            if {$mask & (1 << $bit)} {
                lappend chosen [lindex $names $bit]
            }
        }
        lappend result $chosen
    }
    return $result
}

# Choose the swaps that bring the divided domains' crossing means nearest the core's
# With every domain's means within $aim no buffer is swapped. Otherwise every set of the core root
# chain's swaps is tried, each with every set of each domain's own buffers, with the measured moves
# added. The smallest largest distance over both domains wins, and the fewest swaps among equal
# distances. A domain within $aim keeps its own buffers while the core chain is left alone.
proc choose_trim {tables aim limit} {
    set domains {clk_port clk_reg}
    set now [dict create]
    set within 1
    foreach domain $domains {
        dict set now $domain [trim_distance $tables $domain {}]
        if {[dict get $now $domain] > $aim} {
            set within 0
        }
    }
    if {$within} {
        foreach domain $domains {
            puts [format "ECO: %s crossing means within %.1f ps of the core's, aim %.1f ps: no swap" \
                $domain [dict get $now $domain] $aim]
        }
        return {}
    }

    set core_names [lsort -dictionary [dict keys [dict get $tables core]]]
    set best ""
    foreach core_chosen [subsets $core_names] {
        set plan [dict create core $core_chosen]
        set worst 0.0
        set count [llength $core_chosen]
        foreach domain $domains {
            set own_best {}
            set own_distance [trim_distance $tables $domain {} $core_chosen]
            if {[llength $core_chosen] || $own_distance > $aim} {
                set names [lsort -dictionary [dict keys [dict get $tables swaps $domain]]]
                foreach chosen [subsets $names] {
                    set distance [trim_distance $tables $domain $chosen $core_chosen]
                    if {$distance < $own_distance - 0.05 ||
                            ($distance < $own_distance + 0.05 && [llength $chosen] < [llength $own_best])} {
                        set own_best $chosen
                        set own_distance $distance
                    }
                }
            }
            dict set plan $domain $own_best
            dict set plan distance $domain $own_distance
            set worst [expr {max($worst, $own_distance)}]
            incr count [llength $own_best]
        }
        if {$best eq "" || $worst < $best_worst - 0.05 || ($worst < $best_worst + 0.05 && $count < $best_count)} {
            set best $plan
            set best_worst $worst
            set best_count $count
        }
    }

    set swaps {}
    if {[llength $core_names]} {
        puts [format "ECO: core root chain: %d of %d buffers swapped" [llength [dict get $best core]] [llength $core_names]]
    }
    foreach name [dict get $best core] {
        puts "ECO: $name to [dict get $tables core $name other]"
        lappend swaps [list $name [dict get $tables core $name other]]
    }
    foreach domain $domains {
        set chosen [dict get $best $domain]
        set distance [dict get $best distance $domain]
        puts [format "ECO: %s crossing means up to %.1f ps from the core's; %d swaps bring them to %.1f ps (estimate)" \
            $domain [dict get $now $domain] [llength $chosen] $distance]
        if {$distance > $limit} {
            error [format "ECO: %s crossing means cannot come within %.1f ps of the core's by threshold swaps (best %.1f ps)" \
                $domain $limit $distance]
        }
        foreach name $chosen {
            puts "ECO: $name to [dict get $tables swaps $domain $name other]"
            lappend swaps [list $name [dict get $tables swaps $domain $name other]]
        }
    }
    return $swaps
}
