# Constraints of one mode as after the clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the final database at the slow corner with its extracted wires
read_stage 6_final.odb
read_spef $build/views/stream_engine_ss.spef

# Read the mode's constraints with the clocks propagated
# The port delays then count from each clock's mean arrival, through a register near the mean
# (-reference_pin), and the written SDC keeps them so.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
check_constraints
write_sdc -no_timestamp $build/views/stream_engine_$mode.sdc
puts "wrote $build/views/stream_engine_$mode.sdc"
