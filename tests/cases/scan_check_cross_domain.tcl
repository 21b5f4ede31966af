# Scan chain crossing a clock domain

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Clock the last flop of chain 0 from the clk_port root
set gate [$block findInst scan_out0_gate]
set net [[$gate findITerm A] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set flop [$iterm getInst]
    }
}
set port_clock [[[$block findInst clocks.port_mux.select_gate] findITerm Y] getNet]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $port_clock
puts "case: [$flop getName] at the end of chain 0 is clocked by [$port_clock getName]"

write_db $::env(CASE_OUTPUT)
