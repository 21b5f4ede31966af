# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]

# Read the synthesized netlist
read_design_db $::env(FLOW_NETLIST_DB)
source $platform/setRC.tcl
read_constraints constraints/func.sdc
check_constraints
set block [ord::get_db_block]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive a 2:1 core at the starting utilization, whole rows high
set utilization 0.52
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt(2.0 * $core_area)}]
set rows [expr {int(ceil($core_width / 2.0 / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
puts "outline: cells [format %.1f $cell_area] um2 + macros [format %.1f $macro_area] um2\
    = [format %.1f [expr {$cell_area + $macro_area}]] um2"
puts "outline: at [expr {$utilization * 100}]% the core needs [format %.1f $core_area] um2;\
    2:1 gives [format %.2f [expr {sqrt(2.0 * $core_area)}]] x [format %.2f [expr {sqrt($core_area / 2.0)}]] um"
puts "outline: $rows rows of $row_height um give [format %.3f $core_width] x [format %.3f $core_height] um"

# Keep the outline frozen with the RTL
# The core was frozen at 593 rows (320.220 x 160.110 um) with the RTL. Later RTL changes move the
# derived outline by a row or two, so the frozen one stays, and its utilization must still be
# within a point of the target, or the miss must stand in the pending list.
set frozen_rows 593
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
set utilization_listed [pending_row [file join $::env(PROJECT_DIR) signoff pending] utilization]
set frozen_utilization [frozen_outline_utilization $cell_area $macro_area $rows $row_height $utilization \
    $utilization_listed]
puts [format "outline: frozen at %d rows, %.3f x %.3f um, %.1f%% utilization" $rows $core_width $core_height \
    [expr {100.0 * $frozen_utilization}]]

# Macro row across the north edge, west to east: name, master, unit path, pin side
# Each pair faces the channel between it; R0 has its pins on the west, MY on the east.
set macro_row {
    descriptors  fakeram_256x128 *walker*   MY
    dequeue      fakeram_256x64  *walker*   R0
    contexts     fakeram_256x128 *resolver* MY
    tags         fakeram7_128x64 *resolver* R0
    buffer0      fakeram_256x128 *engine*   MY
    buffer1      fakeram_256x128 *engine*   R0
    buffer2      fakeram_256x128 *engine*   MY
    buffer3      fakeram_256x128 *engine*   R0
}
set west_column_width 10.0
set back_to_back_gap 4.0
set channel_range {20.0 24.0}

# Find each macro by its master and the path of its unit; the port buffers go by link number,
# the first number in their path
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set port_buffers [lsort -command {apply {{a b} {
    regexp {(\d+)} [$a getName] -> first
    regexp {(\d+)} [$b getName] -> second
    expr {$first - $second}
}}} [find_macros fakeram_256x128 *engine*]]
if {[llength $port_buffers] != 4} {
    error "expected 4 port buffers, found [llength $port_buffers]"
}

set placed {}
set macro_widths 0.0
foreach {name master pattern orientation} $macro_row {
    if {[string match buffer* $name]} {
        set inst [lindex $port_buffers [string index $name end]]
    } else {
        set insts [find_macros $master $pattern]
        if {[llength $insts] != 1} {
            error "$name: expected one $master under $pattern, found [llength $insts]"
        }
        set inst [lindex $insts 0]
    }
    dict set placed $name $inst
    set macro_widths [expr {$macro_widths + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set macro_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$macro_count != 8} {
    error "expected 8 macros in the netlist, found $macro_count"
}

# Size the channels to the core, within their range, leaving the rest east of the row
lassign $channel_range channel_min channel_max
set fixed [expr {$west_column_width + $macro_widths + 3 * $back_to_back_gap}]
set channel [expr {($core_width - $fixed - $west_column_width) / 4.0}]
set channel [expr {min($channel_max, max($channel_min, $channel))}]
set channel [expr {round($channel / $site_width) * $site_width}]
if {$channel < $channel_min} {
    set channel [expr {$channel + $site_width}]
}
set row_width [expr {$fixed + 4 * $channel}]

# A core wider than the row keeps the west column and opens the gap between the control macros
# and the port buffers, centring the port buffers over the span of the R and link pins.
set pin_file [open $project/flow/pins.tcl]
set pin_text [read $pin_file]
close $pin_file
regexp {set south_pins \{(.*?)\n\}} $pin_text -> south_list
set south_names [lmap entry $south_list {lindex $entry 0}]
set first_read [lsearch -exact $south_names m_axi_rvalid]
set pin_pitch [expr {($core_width - $west_column_width) / [llength $south_names]}]
set span_centre [expr {$west_column_width + ($first_read + [llength $south_names]) / 2.0 * $pin_pitch}]
set buffer_width [ord::dbu_to_microns [[[lindex $port_buffers 0] getMaster] getWidth]]
set buffer_group [expr {4 * $buffer_width + 2 * $channel + $back_to_back_gap}]
set control_group [expr {$row_width - $buffer_group - $back_to_back_gap}]
set middle_gap [expr {$span_centre - $buffer_group / 2.0 - $control_group}]
set middle_gap [expr {min($middle_gap, $core_width - $row_width - $west_column_width + $back_to_back_gap)}]
set middle_gap [expr {max($back_to_back_gap, floor($middle_gap / $site_width) * $site_width)}]
set row_width [expr {$row_width + $middle_gap - $back_to_back_gap}]
puts [format "port buffers centred over the R and link pins at %.2f um from the core's west edge" $span_centre]

if {$row_width + 2.0 > $core_width} {
    set core_width [expr {ceil(($row_width + $west_column_width) / $site_width) * $site_width}]
    puts "outline: widened to [format %.3f $core_width] um to fit the macro row"
}
puts "macro row: west column $west_column_width um, channels [format %.3f $channel] um,\
    back-to-back gaps $back_to_back_gap um, [format %.3f $middle_gap] um between the resolver and the\
    port buffers, [format %.2f $row_width] um of [format %.3f $core_width] um"

# Set the die with a margin for the pins
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "utilization %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# The macros' signal pins are 24 nm squares on M4 at the pin edge, so the router reaches them only
# along an M4 track, or through a V4 from an M5 track. Put the pin centres on both track grids:
# the top goes down from the north edge to the first M4 track position (under 48 nm), and each
# macro moves to the nearest M5 track position along the row.
proc track_pattern {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list $origin $step]
}
# Centre of a macro's first M4 signal pin, in the master's own coordinates
proc pin_centre {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M4"} {
                    return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                        [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
    }
    error "[$master getName] has no M4 signal pin"
}
lassign [track_pattern M4 y] m4_origin m4_step
lassign [track_pattern M5 x] m5_origin m5_step
proc on_track {position offset origin step mode} {
    set steps [expr {double($position + $offset - $origin) / $step}]
    set steps [expr {$mode eq "down" ? floor($steps) : round($steps)}]
    return [expr {int($steps) * $step + $origin - $offset}]
}

# Place the macros with their tops on the core's north edge
set x [expr {$core_x0 + $west_column_width}]
set previous ""
foreach {name master pattern orientation} $macro_row {
    set inst [dict get $placed $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$previous ne ""} {
        if {$previous eq "MY" && $orientation eq "R0"} {
            set x [expr {$x + $channel}]
        } elseif {$name eq "buffer0"} {
            set x [expr {$x + $middle_gap}]
        } else {
            set x [expr {$x + $back_to_back_gap}]
        }
    }
    lassign [pin_centre [$inst getMaster]] pin_x pin_y
    if {$orientation eq "MY"} {
        set pin_x [expr {[[$inst getMaster] getWidth] - $pin_x}]
    }
    set x_dbu [on_track [ord::microns_to_dbu $x] $pin_x $m5_origin $m5_step nearest]
    set y_dbu [on_track [ord::microns_to_dbu [expr {$core_y1 - $height}]] $pin_y $m4_origin $m4_step down]
    set x [ord::dbu_to_microns $x_dbu]
    set y [ord::dbu_to_microns $y_dbu]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "%-12s %-16s %-3s at (%.3f, %.3f) %s" $name $master $orientation $x $y [$inst getName]]
    set x [expr {$x + $width}]
    set previous $orientation
}

# Check the macros and fix them in place
check_macros
foreach inst [dict values $placed] {
    $inst setPlacementStatus FIRM
}

# Keep the pin side of each macro half free for the hold buffers its inputs need
set buffer_strip 4.0
foreach inst [dict values $placed] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {$x0 - 2.0 - $buffer_strip}] $y0 [expr {$x0 - 2.0}] $y1]
    } else {
        set region [list [expr {$x1 + 2.0}] $y0 [expr {$x1 + 2.0 + $buffer_strip}] $y1]
    }
    create_blockage -region $region -max_density 50
}

# Cut the rows around the macros and add taps
tapcell -distance 25 -halo_width_x 2.0 -halo_width_y 2.0 \
    -tapcell_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]] \
    -endcap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

# Place the pins
source $project/flow/pins.tcl
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "PLACED" && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
        error "pin [$bterm getName] is not placed"
    }
}

write_db $build/2_1_floorplan.odb
