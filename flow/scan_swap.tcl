# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_1_floorplan.odb
set block [ord::get_db_block]

# Keep the reset synchronizer stages and the dividers as plain flops
# A synchronizer's first stage samples an asynchronous pin, and the dividers run on the pin clock
# ahead of the test muxes. Every other flop, in the clock and reset unit too, joins the chains.
# Names are as synthesis gives them, without the suffix of the flop's type. A synchronizer's second
# stage takes the name of the synchronizer's output.
set kept_registers {
    clocks.core_sync.sampled clocks.core_sync.reset
    clocks.port_sync.sampled clocks.port_sync.reset
    clocks.reg_sync.sampled clocks.reg_sync.reset
    clocks.port_divider clocks.reg_divider clocks.reg_divider_lag
}
proc register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [lindex [split $name {$}] 0]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Swap each DFFHQN for the SDFH of the same drive and flavour
# SDFH has only QN, like DFFHQN, so the data polarity is unchanged. Until the chains are stitched,
# each SI takes the flop's own QN, which holds the flop's value in shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[register_name $inst] in $kept_registers} {
        lappend kept [register_name $inst]
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped to SDFH, [llength $kept] kept plain: [join [lsort $kept] {, }]"
if {$swapped == 0} {
    error "no flop was swapped"
}

# Stop unless each kept register is one plain flop
# A register that synthesis renamed or merged would otherwise leave a synchronizer in the chains.
foreach register $kept_registers {
    set count [llength [lsearch -all -exact $kept $register]]
    if {$count != 1} {
        error "$count plain flops for $register, 1 expected"
    }
}

# Stop if any other flop is left plain
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL)} $master_name] && [register_name $inst] ni $kept_registers} {
        error "plain flop left: [$inst getName] ($master_name)"
    }
}

write_db $build/2_2_scan_swap.odb
