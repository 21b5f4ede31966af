# Timing view at one corner

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNERS)
read_stage 6_final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build/6_1_eco.spef

# Take the input drivers off: the timing model would count each driver into every arc.
set_drive 0 [all_inputs]

file mkdir $build/views
write_timing_model -scene $corner -library_name stream_engine_$corner $build/views/stream_engine_$corner.lib
if {$corner eq "slow"} {
    write_sdc -no_timestamp $build/views/stream_engine.sdc
}
puts "wrote the $corner timing view"
