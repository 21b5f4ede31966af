# Abstract and timing model read-back

fconfigure stdout -buffering line
set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set lef_file $::env(VIEWS_LEF)
set corners {ss tt ff}
cd $project
file mkdir $work

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Read the kit's technology, a cell library for the site, and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_file
set master [[ord::get_db] findMaster stream_engine]
if {$master eq "NULL"} {
    error "$lef_file has no macro stream_engine"
}
set scale [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $scale}]
set height [expr {[$master getHeight] / $scale}]
puts [format "read %s: macro stream_engine, class %s, %.3f x %.3f um" $lef_file [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
    fail "the abstract's class is [$master getType], not BLOCK"
}

# Read the pin file's order and layers
set file [open $views/stream_engine_pins.tcl]
set pin_text [read $file]
close $file
set planned [dict create]
foreach edge {south west} {
    if {![regexp "set ${edge}_pins \\{(.*?)\\n\\}" $pin_text -> entries]} {
        error "$views/stream_engine_pins.tcl has no list of $edge pins"
    }
    foreach entry $entries {
        lassign $entry name layer
        dict set planned $name [list $edge $layer]
    }
    dict set order $edge [lmap entry $entries {lindex $entry 0}]
}

# Check each pin's layer, edge and place in its edge's order
set signal_pins {}
set directions [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    lappend signal_pins $name
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $planned $name]} {
        fail "pin $name is not in the pin file"
        continue
    }
    lassign [dict get $planned $name] edge layer
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, not one"
        continue
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ne $layer} {
        fail "pin $name is on [[$box getTechLayer] getName], the pin file puts it on $layer"
    }
    if {($edge eq "south" && [$box yMin] != 0) || ($edge eq "west" && [$box xMin] != 0)} {
        fail "pin $name is not on the $edge edge"
    }
    dict set centre $name [expr {$edge eq "south" ? ([$box xMin] + [$box xMax]) / 2 : -([$box yMin] + [$box yMax]) / 2}]
}
dict for {edge names} $order {
    set previous ""
    set found 0
    foreach name $names {
        if {![dict exists $centre $name]} {
            fail "pin $name of the pin file is not in the abstract"
            continue
        }
        if {$previous ne "" && [dict get $centre $name] <= [dict get $centre $previous]} {
            fail "pin $name is out of the pin file's order on the $edge edge, after $previous"
        }
        set previous $name
        incr found
    }
    puts "$edge edge: $found of [llength $names] pins of the pin file, each on its layer and in order"
}
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
        fail "no $type pin $name in the abstract"
    }
}
puts "supply pins: [dict keys $supplies], on M9"

# Check the obstructions: M1 to M7 covered, M9 left to the supply pins, no pin covered
set covered [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    dict lappend covered [$layer getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer]} {
        fail "no obstruction on $layer"
    }
}
if {[dict exists $covered M9]} {
    fail "an obstruction on M9, where only the supply pins belong"
}
set blocked 0
foreach name $signal_pins {
    set pin_box [lindex [concat {*}[lmap mpin [[$master findMTerm $name] getMPins] {$mpin getGeometry}]] 0]
    set layer [[$pin_box getTechLayer] getName]
    if {![dict exists $covered $layer]} continue
    foreach box [dict get $covered $layer] {
        if {[$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
            fail "pin $name is under an obstruction on $layer"
            incr blocked
            break
        }
    }
}
puts "obstructions on [lsort [dict keys $covered]], [expr {[llength $signal_pins] - $blocked}] of [llength $signal_pins] signal pins clear"

# Read the timing model of each corner and hold its ports to the abstract's, bus by bus
set buses [dict create]
foreach name $signal_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/stream_engine_$corner.lib
    set library stream_engine_$corner
    set cell [get_lib_cells -quiet $library/stream_engine]
    if {![llength $cell]} {
        fail "$library has no cell stream_engine"
        continue
    }
    set ports [dict create]
    foreach port [get_lib_pins $library/stream_engine/*] {
        dict set ports [get_property $port name] [get_property $port direction]
    }
    foreach name $signal_pins {
        if {![dict exists $ports $name]} {
            fail "$library has no port $name"
        } elseif {[dict get $ports $name] ne [dict get $directions $name]} {
            fail "$library has $name as [dict get $ports $name], the abstract as [dict get $directions $name]"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $directions $name] && ![dict exists $buses $name] && ![dict exists $supplies $name]} {
            fail "$library has a port $name that the abstract lacks"
        }
    }

    # Count the ports with arcs in each interface
    set timed [dict create]
    foreach arcs [$cell timing_arc_sets] {
        foreach port [list [$arcs from] [$arcs to]] {
            if {$port ne "NULL"} {
                dict set timed [$port name] 1
            }
        }
    }
    set counts {}
    foreach {label pattern} {fabric m_axi_* links link* registers reg_*} {
        set names [lsearch -all -inline -glob $signal_pins $pattern]
        set with_arcs [llength [lmap name $names {expr {[dict exists $timed $name] ? $name : [continue]}}]]
        lappend counts "$label $with_arcs of [llength $names]"
        if {!$with_arcs} {
            fail "$library: no $label port has a timing arc"
        }
    }
    puts "read $views/stream_engine_$corner.lib: [dict size $ports] ports, ports with arcs: [join $counts {, }]"
}

# Write a small top with the block as its only instance
set declarations {}
set connections {}
dict for {base bits} $buses {
    set direction [dict get $directions [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "    $direction $range$base;"
    lappend connections "        .$base\($base\)"
}
set file [open $work/top.v w]
puts $file "module top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "    stream_engine block (\n[join $connections ,\n]\n    );"
puts $file "endmodule"
close $file
read_verilog $work/top.v
link_design top
puts "linked a top with one stream_engine instance and [llength [get_ports *]] ports"

# Place the block in the top and check that the router reaches every pin
# The margin is a whole number of every layer's track pitch and of the row height, so the block's
# pins stay on the top's tracks.
set margin 17.28
set top_box [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -die_area $top_box -core_area $top_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name block -location [list $margin $margin] -orientation R0
set instance [[ord::get_db_block] findInst block]
puts "placed block at [lmap value [list [[$instance getBBox] xMin] [[$instance getBBox] yMin]] {expr {$value / $scale}}]"
# The top's own ports go anywhere on its edge; the router stops on unplaced ports.
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
pin_access
set without_access 0
foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![llength [$iterm getAccessPoints]]} {
        incr without_access
        if {$without_access <= 10} {
            fail "the router finds no access point on block/[[$iterm getMTerm] getName]"
        }
    }
}
if {$without_access > 10} {
    fail "[expr {$without_access - 10}] more pins without an access point"
}
puts "pin access: [expr {[llength $signal_pins] - $without_access}] of [llength $signal_pins] pins reached"

# Time one arc of each interface at each corner
# With an ideal clock, OpenSTA takes the model's clock tree paths off its arcs, so the clock is
# propagated and the arcs read as the model gives them.
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_input_delay 0 -clock clk_core [lmap port [all_inputs] {expr {[get_name $port] eq "clk_core" ? [continue] : $port}}]
set_output_delay 0 -clock clk_core [all_outputs]
foreach corner $corners {
    set arcs {}
    foreach {input output} {m_axi_arready m_axi_arvalid link0_rx_valid link0_tx_valid reg_req reg_ack} {
        # Read each path before the next search, which frees it
        set setup [find_timing_paths -to [get_pins block/$input] -path_delay max -corner $corner]
        set required [expr {[llength $setup] ? [sta::time_sta_ui [[lindex $setup 0] data_required_time]] : ""}]
        set clock_to_output [find_timing_paths -from [get_pins block/clk_core] -to [get_ports $output] -path_delay max -corner $corner]
        set arrival [expr {[llength $clock_to_output] ? [sta::time_sta_ui [[lindex $clock_to_output 0] data_arrival_time]] : ""}]
        if {$required eq "" || $arrival eq ""} {
            fail "$corner: no path into block/$input or from block/clk_core to $output"
            continue
        }
        lappend arcs [format "%s setup %.1f, clk_core to %s %.1f" $input [expr {1250 - $required}] $output $arrival]
    }
    puts "$corner arcs (ps): [join $arcs {; }]"
}

puts "views check (abstract and models): [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
