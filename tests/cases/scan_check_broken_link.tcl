# Scan chain with one broken link

# Open the case database
source [file join [file dirname [info script]] scan_case_open.tcl]

# Walk chain 3 back 100 flops from its scan_out gate
set flop [scan_driver [[[$block findInst scan_out3_gate] findITerm A] getNet]]
for {set step 0} {$step < 100} {incr step} {
    set flop [scan_driver [[$flop findITerm SI] getNet]]
}

# Tie its SI to its own QN, as before stitching
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
puts "case: SI of [$flop getName] in chain 3 takes its own QN"

write_db $::env(CASE_OUTPUT)
