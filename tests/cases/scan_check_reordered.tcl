# Two neighbouring flops of a scan chain swapped

# Open the case database
source [file join [file dirname [info script]] scan_case_open.tcl]

# Walk chain 5 back 50 flops from its scan_out gate
set later [scan_driver [[[$block findInst scan_out5_gate] findITerm A] getNet]]
for {set step 0} {$step < 50} {incr step} {
    set later [scan_driver [[$later findITerm SI] getNet]]
}
set second [scan_driver [[$later findITerm SI] getNet]]
set first [scan_driver [[$second findITerm SI] getNet]]

# Swap the two flops ahead of it, so that the chain keeps its flops, length and domain
set head [[$first findITerm SI] getNet]
foreach {flop net} [list $second $head $first [[$second findITerm QN] getNet] $later [[$first findITerm QN] getNet]] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
}
puts "case: [$second getName] now comes before [$first getName] in chain 5"

write_db $::env(CASE_OUTPUT)
