# Cell mirroring

source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(MIRROR_IN)

# Mirror cells on a database read afresh
# optimize_mirroring orders nets of equal wire length by their addresses. In a session that has
# just added cells those change from run to run, while a database read afresh gives the same
# order and the same result each time.
optimize_mirroring
check_placement -verbose
write_db $build/$::env(MIRROR_OUT)
