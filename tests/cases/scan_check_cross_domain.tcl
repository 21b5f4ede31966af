# Scan chain crossing a clock domain

# Open the case database
source [file join [file dirname [info script]] scan_case_open.tcl]

# Clock the last flop of chain 0 from the clk_port root
set flop [scan_driver [[[$block findInst scan_out0_gate] findITerm A] getNet]]
set port_clock [[[$block findInst clocks.port_mux.select_gate] findITerm Y] getNet]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $port_clock
puts "case: [$flop getName] at the end of chain 0 is clocked by [$port_clock getName]"

write_db $::env(CASE_OUTPUT)
