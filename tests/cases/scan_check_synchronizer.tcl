# Scan chain ending on a reset synchronizer

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Find the first stage of the core reset synchronizer
foreach inst [$block getInsts] {
    if {[string match clocks.core_sync.sampled* [$inst getName]]} {
        set stage $inst
    }
}

# Swap it for a scan flop
set name [$stage getName]
set master [[$stage getMaster] getName]
regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour
set nets [dict create]
foreach pin {D CLK QN} {
    dict set nets $pin [[$stage findITerm $pin] getNet]
}
set location [$stage getLocation]
odb::dbInst_destroy $stage
set stage [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
dict for {pin net} $nets {
    [$stage findITerm $pin] connect $net
}
[$stage findITerm SE] connect [$block findNet scan_en]
$stage setLocation {*}$location
$stage setPlacementStatus PLACED

# Put it at the end of chain 2
set out [[$block findInst scan_out2_gate] findITerm A]
[$stage findITerm SI] connect [$out getNet]
$out disconnect
$out connect [[$stage findITerm QN] getNet]
puts "case: $name is a scan flop at the end of chain 2"

write_db $::env(CASE_OUTPUT)
