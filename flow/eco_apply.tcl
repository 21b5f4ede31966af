# Threshold swaps on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_check.tcl]

read_stage $::env(ECO_APPLY_IN)
set block [ord::get_db_block]

# Note the nets that have wires
set routed [nets_to_route $block]

# Swap each cell to the master that the timing session chose
set file [open $build/$::env(ECO_APPLY_SWAPS)]
set count 0
while {[gets $file line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO: no cell $name or no master $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $file

# Stop on any net that lost its wires
set kept [check_wires_kept $routed]
puts "ECO: $count threshold swaps on the routed database, $kept routed nets kept their wires"
write_db $build/$::env(ECO_APPLY_OUT)
