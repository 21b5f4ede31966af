# Scan chain crossing a clock domain

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Return the scan flop or port behind a scan input, through buffers and inverters
proc scan_driver {net} {
    while {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return port
}

# Clock the last flop of chain 0 from the clk_port root
set flop [scan_driver [[[$block findInst scan_out0_gate] findITerm A] getNet]]
set port_clock [[[$block findInst clocks.port_mux.select_gate] findITerm Y] getNet]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $port_clock
puts "case: [$flop getName] at the end of chain 0 is clocked by [$port_clock getName]"

write_db $::env(CASE_OUTPUT)
