# One-corner timing session

fconfigure stdout -buffering line
set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
cd $project

# Print a step with the seconds since the start
set start_time [clock seconds]
proc progress {message} {
    puts [format "%4d s  %s" [expr {[clock seconds] - $::start_time}] $message]
}

# Format a time in ps, or a dash where there is none
proc ps {value} {
    if {[string is double -strict $value]} {
        return [format %.1f $value]
    }
    return [expr {$value eq "" ? "-" : $value}]
}

# Mark the report unfinished until the script writes it in full
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "[file rootname [file tail $report_file]]: not finished"
close $report

# Read the Liberty of one corner only
# With the slow and fast corners in one session, a generated clock's latency mixes the two,
# so each session holds exactly one corner and the reports run once for each.
set corner $::env(REPORT_CORNER)
set suffixes {slow SS fast FF}
if {![dict exists $suffixes $corner]} {
    error "REPORT_CORNER is '$corner', not slow or fast"
}
define_corners $corner
foreach vt $::env(FLOW_VT) {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_[dict get $suffixes $corner]_nldm_2*]]
    if {![llength $libs]} {
        error "no $corner Liberty for $vt"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# Read the database
set database $::env(REPORT_DB)
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
progress "read $database at the $corner corner"

# Stop on a cell that has no Liberty at this corner
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    error "no $corner Liberty for [llength $missing] masters: [lrange $missing 0 4]"
}

# Annotate parasitics, from SPEF on a routed database and from placement before routing
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no parasitic annotation summary after reading $spef"
    }
    set parasitics "SPEF $spef, $unannotated drivers unannotated"
} else {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            error "$database is routed: give the SPEF of the $corner corner"
        }
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
progress "parasitics $parasitics"

# Read the functional constraints as after the clock tree
# With clock_tree_built set, the SDC's port budgets count from the mean clock arrival,
# and measuring it propagates every clock.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
progress "read constraints/func.sdc"

# Hold test_mode high for the shift-mode clock paths
# The functional constraints keep the three clock names, and with test_mode high each divided
# tree takes the pin clock through its mux's test leg, as in shift.
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    progress "test_mode held high for the shift-mode clock paths"
} elseif {$mode ne "func"} {
    error "REPORT_MODE is '$mode', not func or shift"
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
    progress "read $::env(EXTRA_SDC)"
}

# Stop on a missing or ideal clock
set clock_names {clk_core clk_port clk_reg}
foreach name $clock_names {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq ""} {
        error "no clock $name in the constraints"
    }
    if {![$clock is_propagated]} {
        error "$name is ideal, so it has no latency to measure"
    }
}

# Update the arrivals that the latencies are read from
sta::find_timing -full_update

# Find each register's clock, clock pin, data pins and output pins
# all_registers -clock clk_core also returns the registers behind the divided clocks' muxes,
# whose clock pins see only the divided clock, so the divided clocks are taken first.
set register_clock [dict create]
set clock_pin [dict create]
set clock_pins [dict create]
foreach name {clk_port clk_reg clk_core} {
    foreach pin [all_registers -clock $name -clock_pins] {
        set inst [sta::get_full_name [$pin instance]]
        if {[dict exists $register_clock $inst]} {
            if {$name eq "clk_core"} continue
            error "$inst is clocked by [dict get $register_clock $inst] and $name"
        }
        dict set register_clock $inst $name
        dict set clock_pin $inst $pin
        dict lappend clock_pins $name $pin
    }
    progress "$name clocks [llength [dict get $clock_pins $name]] registers"
}

# Scan inputs are left out, since functional mode holds scan_en low.
set data_pins [dict create]
set data_pin_objects [dict create]
foreach pin [all_registers -data_pins] {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $register_clock $inst] || [$pin port_name] in {SI SE}} continue
    set pin_name [sta::get_full_name $pin]
    dict set data_pins $pin_name $inst
    dict set data_pin_objects $pin_name $pin
}
set output_pins [dict create]
foreach pin [all_registers -output_pins] {
    set inst [sta::get_full_name [$pin instance]]
    if {[dict exists $register_clock $inst]} {
        dict lappend output_pins $inst $pin
    }
}

# Latency of a clock pin in ps, midway between its early and late arrival
proc clock_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "no clock arrival at [sta::get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Buffers and inverters between a clock pin and the root of its tree
# A net's count is kept, so each net of a tree is walked once.
proc tree_levels {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set first [$net getId]
    set chain {}
    set levels 0
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[info exists ::net_levels($id)]} {
            set levels [expr {$::net_levels($id) + 1}]
            break
        }
        lappend chain $id
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    foreach id [lreverse $chain] {
        set ::net_levels($id) $levels
        incr levels
    }
    return $::net_levels($first)
}

# Timing edges that carry data, as the timer propagates it
# Case analysis stops a path; set_disable_timing does not, so that a disabled crossing shows as untimed.
proc carries_data {edge} {
    if {[$edge role] ni {wire combinational "tristate enable" "tristate disable" "Latch D to Q"}} {
        return 0
    }
    return [expr {![$edge is_disabled_constant] && ![$edge is_disabled_cond_default]}]
}

proc is_constant {vertex} {
    return [expr {[sta::pin_sim_logic_value [$vertex pin]] in {0 1}}]
}

# Instances of the registers whose outputs reach a data pin through logic
proc launching_registers {pin} {
    set found {}
    set stack [$pin vertices]
    array set seen {}
    while {[llength $stack]} {
        set vertex [lindex $stack end]
        set stack [lreplace $stack end end]
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set from [$edge from]
            if {[info exists seen($from)]} continue
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set seen($from) 1
                lappend found [sta::get_full_name [[$from pin] instance]]
            } elseif {[carries_data $edge] && ![is_constant $from]} {
                set seen($from) 1
                lappend stack $from
            }
        }
        $edges finish
    }
    return [lsort -unique $found]
}

# Register data pins that a register's outputs reach through logic
proc captured_pins {pins} {
    set found {}
    set stack {}
    foreach pin $pins {
        lappend stack {*}[$pin vertices]
    }
    array set seen {}
    while {[llength $stack]} {
        set vertex [lindex $stack end]
        set stack [lreplace $stack end end]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set to [$edge to]
            if {[info exists seen($to)] || ![carries_data $edge] || [is_constant $to]} continue
            set seen($to) 1
            set name [sta::get_full_name [$to pin]]
            if {[dict exists $::data_pins $name]} {
                lappend found $name
            } else {
                lappend stack $to
            }
        }
        $edges finish
    }
    return [lsort -unique $found]
}

# Every register pair across clocks, found from the registers of the divided clocks
# Returns {direction {capture data pin {launch instances}}}, where direction is "launch capture".
# The divided domains are the small ones, so their cones are walked backward from their data pins
# and forward from their outputs, and the core's logic is entered only where it meets them.
proc find_crossings {} {
    set crossings [dict create]
    foreach divided {clk_port clk_reg} {
        dict for {name inst} $::data_pins {
            if {[dict get $::register_clock $inst] ne $divided} continue
            foreach launch [launching_registers [dict get $::data_pin_objects $name]] {
                if {![dict exists $::register_clock $launch]} {
                    error "$launch reaches $name but has no functional clock"
                }
                set from [dict get $::register_clock $launch]
                if {$from ne $divided} {
                    dict set crossings "$from $divided" $name $launch 1
                }
            }
        }
        dict for {launch pins} $::output_pins {
            if {[dict get $::register_clock $launch] ne $divided} continue
            foreach name [captured_pins $pins] {
                set to [dict get $::register_clock [dict get $::data_pins $name]]
                if {$to ne $divided} {
                    dict set crossings "$divided $to" $name $launch 1
                }
            }
        }
        progress "crossings of $divided found"
    }
    dict for {direction endpoints} $crossings {
        dict for {name launches} $endpoints {
            dict set crossings $direction $name [dict keys $launches]
        }
    }
    return $crossings
}

# Divider registers, which drive the divided clocks' gate enables or feed only each other
# They are clocked ahead of the trees by design, so they are no sinks of a tree.
proc find_dividers {} {
    set dividers {}
    foreach enable [get_pins -quiet clocks.*_clock_gate.gate/ENA] {
        lappend dividers {*}[launching_registers $enable]
    }
    set dividers [lsort -unique $dividers]
    if {![llength $dividers]} {
        error "no divider register found behind the enables of the clock gates"
    }
    set grown 1
    while {$grown} {
        set grown 0
        set divider_pins [dict keys [dict filter $::data_pins script {name inst} {expr {$inst in $dividers}}]]
        foreach name $divider_pins {
            foreach launch [launching_registers [dict get $::data_pin_objects $name]] {
                if {$launch in $dividers} continue
                set captured [captured_pins [dict get $::output_pins $launch]]
                set outside [lmap pin $captured {expr {$pin in $divider_pins ? [continue] : $pin}}]
                if {[llength $captured] && ![llength $outside]} {
                    lappend dividers $launch
                    set grown 1
                }
            }
        }
    }
    return $dividers
}

# Registers of each divided domain that cross to the core, and their core partners
# Returns {domain {own {instance 1} core {instance 1}}}.
proc find_crossing_registers {dividers} {
    set crossing_registers [dict create]
    dict for {direction endpoints} [find_crossings] {
        if {"clk_core" ni $direction} continue
        set divided [lsearch -inline -not $direction clk_core]
        dict for {name launches} $endpoints {
            foreach inst [list [dict get $::data_pins $name] {*}$launches] {
                if {$inst in $dividers} continue
                set side [expr {[dict get $::register_clock $inst] eq "clk_core" ? "core" : "own"}]
                dict set crossing_registers $divided $side $inst 1
            }
        }
    }
    return $crossing_registers
}
