# Scan case database and chain walk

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
