# Physical netlist read-back

fconfigure stdout -buffering line
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Read the kit's layouts: technology, every flavour's cells and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$master.lef
}

# Link the netlist with the physical cells and supplies
read_verilog $views/stream_engine_physical.v
link_design stream_engine
set block [ord::get_db_block]

# Count the cells by kind and every supply pin left open
set physical 0
set macros 0
set logic 0
set open_supplies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
    } elseif {[$master isBlock]} {
        incr macros
    } else {
        incr logic
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "read $views/stream_engine_physical.v: $logic cells, $macros macros, $physical physical cells"
if {$open_supplies} {
    fail "$open_supplies supply pins without a net"
}
if {!$physical} {
    fail "no physical cells in the physical netlist"
}

# Hold the count to the netlist without physical cells
set file [open $views/stream_engine.v]
set instances 0
while {[gets $file line] >= 0} {
    if {[regexp {^ [A-Za-z_]\w* \S+ +\(} $line]} {
        incr instances
    }
}
close $file
puts "read $views/stream_engine.v as text: $instances cells"
if {$instances != $logic + $macros} {
    fail "the netlists differ: [expr {$logic + $macros}] cells with physical cells left out, $instances without them"
}

puts "views check (physical netlist): [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
