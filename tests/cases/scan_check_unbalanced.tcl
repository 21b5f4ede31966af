# Scan chains out of balance

# Open the case database
source [file join [file dirname [info script]] scan_case_open.tcl]

# Walk chain 0 back 300 flops from its end
set out0 [[$block findInst scan_out0_gate] findITerm A]
set tail_end [scan_driver [$out0 getNet]]
set tail_head $tail_end
for {set step 1} {$step < 300} {incr step} {
    set tail_head [scan_driver [[$tail_head findITerm SI] getNet]]
}
set cut [scan_driver [[$tail_head findITerm SI] getNet]]

# Move those 300 flops from the end of chain 0 to the end of chain 1
set out1 [[$block findInst scan_out1_gate] findITerm A]
set chain1_end [scan_driver [$out1 getNet]]
$out0 disconnect
$out0 connect [[$cut findITerm QN] getNet]
set scan_input [$tail_head findITerm SI]
$scan_input disconnect
$scan_input connect [[$chain1_end findITerm QN] getNet]
$out1 disconnect
$out1 connect [[$tail_end findITerm QN] getNet]
puts "case: 300 flops from [$tail_head getName] to [$tail_end getName] moved from chain 0 to chain 1"

write_db $::env(CASE_OUTPUT)
