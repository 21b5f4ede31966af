# Stage set-up

set project $::env(PROJECT_DIR)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
cd $project

# Liberty at the slow and fast corners, and the typical one where a stage names it
# A stage that measures generated-clock latency loads one corner (FLOW_CORNERS), because with
# both loaded a divided clock takes the slow delay up to its divider at the fast corner too.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

# Threshold flavours that the stages read (FLOW_VT): synthesis maps to the first one alone, and
# the others are open to the clock trees and to timing repair.
set flavour_tags {LVT L RVT R SLVT SL}
foreach vt $::env(FLOW_VT) {
    if {![dict exists $flavour_tags $vt]} {
        error "FLOW_VT names '$vt', not LVT, RVT or SLVT"
    }
}

# Put the cell LEF of each flavour into the database, where an earlier stage left it out
# The Liberty is read after this, so that no flavour's cells are taken for cells without a layout.
proc add_flavour_lefs {} {
    foreach vt $::env(FLOW_VT) {
        set tag [dict get $::flavour_tags $vt]
        if {[[ord::get_db] findMaster INVx2_ASAP7_75t_$tag] eq "NULL"} {
            read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
            puts "added the $vt cell LEF"
        }
    }
}

proc read_libraries {} {
    foreach {corner suffix} {slow SS typical TT fast FF} {
        if {$corner ni $::corners} continue
        foreach vt $::env(FLOW_VT) {
            set libs [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*]]
            if {![llength $libs]} {
                error "no $corner Liberty for $vt"
            }
            foreach lib $libs {
                read_liberty -corner $corner $lib
            }
        }
        # The SRAMs have one view, read at both corners and derated in the SDC
        foreach master $::sram_masters {
            read_liberty -corner $corner $::platform/lib/NLDM/$master.lib
        }
    }
}

# Read a database, its missing flavours and then the Liberty
proc read_design_db {path} {
    read_db $path
    add_flavour_lefs
    read_libraries
}

# Read a database from an earlier stage
proc read_stage {name} {
    read_design_db $::build/$name
    source $::platform/setRC.tcl
}

# Read an SDC, stopping on any object query that matches nothing
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::checked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
    puts "read $file"
}

# Read constraints on wires that ANNOTATE gives
# Each clock's port budgets count from the register that at_mean_arrival picks by its arrival, and
# sign-off picks it with the extracted wires: read without wires, a flow session picked one 9 ps
# from sign-off's at FF in shift. ANNOTATE runs again after the constraints, since a load that they
# set counts only from the next annotation.
proc read_constraints_on_wires {files annotate} {
    uplevel 1 $annotate
    foreach file $files {
        read_constraints $file
    }
    uplevel 1 $annotate
}

# Stop on endpoints and ports that no constraint reaches
proc check_constraints {} {
    set report [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints -no_clock \
        -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks; sta::redirect_string_end]
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup is not clean"
    }
    puts "check_setup clean"
}

# Stop on a macro outside the core, below the north edge, turned or overlapping another
# A macro's top may sit up to one M4 track pitch (48 nm) under the edge, which puts its pins on the
# tracks.
proc check_macros {} {
    lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        lassign $bounds x0 y0 x1 y1
        if {$x0 < $core_x0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y0 < $core_y0 - 1e-6 || $y1 > $core_y1 + 1e-6 || $core_y1 - $y1 > 0.048 + 1e-6} {
            error "illegal macro position: [$inst getName] at $bounds"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "illegal macro orientation: [$inst getName] is [$inst getOrient]"
        }
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "illegal macro position: [$inst getName] overlaps another macro"
            }
        }
        lappend boxes $bounds
    }
    puts "[llength $boxes] macros inside the core on its north edge, unturned and apart"
}

# Stop on any supply pin without a net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    puts "every supply pin connected"
}

# Count cells by kind and by threshold flavour
proc report_cell_counts {file} {
    set counts [dict create]
    set flavours [dict create]
    set area 0.0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
            set kind physical
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
            set kind sequential
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
            set kind buffer_inverter
        } else {
            set kind logic
        }
        dict incr counts $kind
        if {$kind ne "physical" && $kind ne "macro"} {
            incr total
            set area [expr {$area + $size}]
            regexp {_ASAP7_75t_(\w+)$} $name -> flavour
            dict incr flavours $flavour
        }
    }
    set out [open $file w]
    foreach line [list "standard cells $total" [format "standard cell area %.1f um2" $area]] {
        puts $out $line
    }
    dict for {kind count} $counts {
        puts $out "$kind $count"
    }
    dict for {flavour count} $flavours {
        puts $out [format "flavour %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
    }
    close $out
    puts [exec cat $file]
}
