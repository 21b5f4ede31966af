# Two neighbouring flops of a scan chain swapped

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
