# Scan link through one inverter

# Open the case database
source [file join [file dirname [info script]] scan_case_open.tcl]

# Walk chain 7 back 200 flops from its scan_out gate
set flop [scan_driver [[[$block findInst scan_out7_gate] findITerm A] getNet]]
for {set step 0} {$step < 200} {incr step} {
    set flop [scan_driver [[$flop findITerm SI] getNet]]
}

# Feed its SI through an inverter beside it
set scan_input [$flop findITerm SI]
set inverted [odb::dbNet_create $block case_inverted_link]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] case_link_inverter]
[$inverter findITerm A] connect [$scan_input getNet]
[$inverter findITerm Y] connect $inverted
$scan_input disconnect
$scan_input connect $inverted
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
puts "case: SI of [$flop getName] in chain 7 takes its link through [$inverter getName]"

write_db $::env(CASE_OUTPUT)
