# Two scan chains merged into one

# Open the case database
source [file join [file dirname [info script]] scan_case_open.tcl]

# Find the first flop of chain 15
set flop [scan_driver [[[$block findInst scan_out15_gate] findITerm A] getNet]]
while {1} {
    set previous [scan_driver [[$flop findITerm SI] getNet]]
    if {$previous eq "port"} break
    set flop $previous
}

# Continue chain 14 into chain 15 and leave scan_out[14] and scan_in[15] unused
set last [scan_driver [[[$block findInst scan_out14_gate] findITerm A] getNet]]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$last findITerm QN] getNet]
[[$block findInst scan_out14_gate] findITerm A] disconnect
puts "case: chain 14 ends at [$last getName], which now feeds [$flop getName] at the head of chain 15"

write_db $::env(CASE_OUTPUT)
