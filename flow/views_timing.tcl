# Timing model at one corner

source [file join [file dirname [info script]] setup.tcl]

# Read the corner's Liberty alone
# With several corners loaded, the fast model got the slow clock-to-output. The SRAMs have one
# view, read at every corner.
set corner $::env(FLOW_CORNERS)
set suffix [string toupper $corner]
read_db $build/6_final.odb
add_flavour_lefs
foreach vt $::env(FLOW_VT) {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*]]
    if {![llength $libs]} {
        error "no $suffix Liberty for $vt"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
source $platform/setRC.tcl
read_spef $build/views/stream_engine_$corner.spef

# Read the functional constraints as after the tree, without the input drivers
# write_timing_model counts the clock pin's driving cell into every arc, so the make rule drops the
# SDC's set_driving_cell, and a driving cell set any other way stops here.
proc set_driving_cell {args} {
    error "the model's constraints set a driving cell: $args"
}
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
rename set_driving_cell {}

# Measure each clock's mean arrival at its registers, the origin of the port budgets
set means {}
foreach clock {clk_core clk_port clk_reg} {
    lappend means [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
puts "mean clock arrival (ps): [join $means {, }]"

# Write the model with the clock tree paths
set work $build/views_work
file mkdir $work
write_timing_model -library_name stream_engine_$corner $work/stream_engine_${corner}_core.lib

# Relate the divided clocks' ports to the clk_core pin
# write_timing_model relates an arc only to a clock defined on a port, and the divided clocks start
# at their test muxes inside, so the model above has no arc on any link or register port. Each
# divided clock is defined again on the clk_core pin as well, and stopped at that pin's loads, so
# that it still reaches only its own tree. With two clocks on the pin this model has no clock tree
# paths, which are taken from the first.
set pin_loads [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
set core_period [get_property [get_clocks clk_core] period]
foreach clock {clk_port clk_reg} {
    set sources [get_property [get_clocks $clock] sources]
    set ratio [expr {round([get_property [get_clocks $clock] period] / $core_period)}]
    create_generated_clock -name $clock -source [get_ports clk_core] -master_clock clk_core -divide_by $ratio \
        -add [concat $sources [get_ports clk_core]]
    set_propagated_clock [get_clocks $clock]
}
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_port clk_reg}] $pin_loads
write_timing_model -library_name stream_engine_$corner $work/stream_engine_${corner}_divided.lib

# Join the two models and note the mean arrivals in the library's comment
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
set pattern {\n    pin\("clk_core"\) \{.*?\n    \}}
if {![regexp $pattern [read_text $work/stream_engine_${corner}_core.lib] clock_pin]} {
    error "no clk_core pin in the first model"
}
set text [read_text $work/stream_engine_${corner}_divided.lib]
if {[regsub $pattern $text [string map {\\ \\\\ & \\&} $clock_pin] text] != 1} {
    error "no clk_core pin in the second model"
}
set comment "stream_engine at $suffix from 6_final.odb; mean clock arrival at the registers in ps: [join $means {, }]"
if {[regsub {comment\s*: "";} $text "comment : \"$comment\";" text] != 1} {
    error "no comment line in the model"
}
set file [open $build/views/stream_engine_$corner.lib w]
puts -nonewline $file $text
close $file
puts "wrote $build/views/stream_engine_$corner.lib"
