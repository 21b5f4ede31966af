# Clock and reset unit left out of the chains

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Revert every scan flop of the clock and reset unit to a plain flop, as a swap that keeps the
# whole unit out of the chains leaves them, and join each one's chain neighbours around it
set reverted 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clocks.* [$inst getName]]} continue
    if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN SI} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set next {}
    foreach iterm [[dict get $nets QN] getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* [[$load getMaster] getName]] && $load ne $inst)
            || ($pin eq "A" && [string match scan_out*_gate [$load getName]])} {
            lappend next $iterm
        }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
        [$plain findITerm $pin] connect [dict get $nets $pin]
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    foreach iterm $next {
        $iterm disconnect
        $iterm connect [dict get $nets SI]
    }
    incr reverted
}
puts "case: $reverted scan flops of the clock and reset unit are plain flops outside the chains"

write_db $::env(CASE_OUTPUT)
