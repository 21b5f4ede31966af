# Netlist and abstract views

source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_final.odb
set block [ord::get_db_block]
set views $build/views
set work $build/views_work
file mkdir $views $work

# Find the physical-only masters: taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
puts "physical-only masters: [lsort $physical]"

# Write the netlist without and with the physical cells
write_verilog -remove_cells $physical $views/stream_engine.v
write_verilog -include_pwr_gnd $views/stream_engine_physical.v

# Write the abstract
# With -bloat_occupied_layers every occupied layer is covered whole: the signal pins, the implant
# layers, M8 and the M9 supply pins as well, which leaves the top's grid no way onto the block. The
# cover is therefore written again below: M1 to M7 whole with a cut-out of one track pitch round each
# pin, and the M8 supply straps as they are. M9 carries only the supply pins.
write_abstract_lef -bloat_occupied_layers $work/stream_engine_raw.lef

# Remove a hole from a list of rectangles {x0 y0 x1 y1}, splitting across first
proc subtract {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend result $rect
            continue
        }
        if {$hy1 < $y1} {
            lappend result [list $x0 $hy1 $x1 $y1]
        }
        if {$hy0 > $y0} {
            lappend result [list $x0 $y0 $x1 $hy0]
        }
        set band_bottom [expr {max($y0, $hy0)}]
        set band_top [expr {min($y1, $hy1)}]
        if {$hx0 > $x0} {
            lappend result [list $x0 $band_bottom $hx0 $band_top]
        }
        if {$hx1 < $x1} {
            lappend result [list $hx1 $band_bottom $x1 $band_top]
        }
    }
    return $result
}

# Collect the signal pin shapes by layer, each grown by its layer's pitch
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set holes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set pitch [[$box getTechLayer] getPitch]
            dict lappend holes $layer [list [expr {max([$box xMin] - $pitch, [$die xMin])}] \
                [expr {max([$box yMin] - $pitch, [$die yMin])}] [expr {min([$box xMax] + $pitch, [$die xMax])}] \
                [expr {min([$box yMax] + $pitch, [$die yMax])}]]
        }
    }
}

# Cover M1 to M7, less the pin cut-outs
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set rects [list $die_box]
    if {[dict exists $holes $layer]} {
        foreach hole [lsort -integer -index 0 [lsort -integer -index 1 [dict get $holes $layer]]] {
            set rects [subtract $rects $hole]
        }
    }
    lappend obstructions $layer $rects
    puts [format "%s: %d obstruction rectangles, %d pin cut-outs" $layer [llength $rects] \
        [expr {[dict exists $holes $layer] ? [llength [dict get $holes $layer]] : 0}]]
}

# Keep the M8 supply straps
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
lappend obstructions M8 $straps
puts "M8: [llength $straps] supply straps"

# Replace the cover in the written abstract
# The cover of M1 to M7 is given its layer's minimum width as DESIGNRULEWIDTH. Taken as wide metal it
# needs 72 nm of spacing on M4 to M7, more than the cut-outs leave, and the router at a small top
# stopped on the first pin it tried (DRT-0073). The block's own wide straps start at the core, 2.16 um
# inside the edge.
set file [open $work/stream_engine_raw.lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND stream_engine" $text]
if {$start < 0 || $end < $start} {
    error "no obstruction section in $work/stream_engine_raw.lef"
}
set scale [expr {double([$block getDbUnitsPerMicron])}]
set lines [list "  OBS"]
foreach {layer rects} $obstructions {
    if {$layer eq "M8"} {
        lappend lines "    LAYER $layer ;"
    } else {
        set width [format %.3f [expr {[[$tech findLayer $layer] getWidth] / $scale}]]
        lappend lines "    LAYER $layer DESIGNRULEWIDTH $width ;"
    }
    foreach rect $rects {
        lappend lines "      RECT [join [lmap value $rect {format %.3f [expr {$value / $scale}]}]] ;"
    }
}
lappend lines "  END"
set file [open $views/stream_engine.lef w]
puts -nonewline $file "[string range $text 0 $start][join $lines \n][string range $text $end end]"
close $file
puts "wrote $views/stream_engine.lef"
