# Fill and hand-off views

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_1_eco.odb
set block [ord::get_db_block]

# Give the flops of widened memories the RTL's names
# scripts/memory_names.py derives the table from synthesis's memories (MEMORY_NAMES). Only the
# names change: no cell, connection, place or wire.
set table [open $::env(MEMORY_NAMES)]
set renamed 0
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line old new
    set escape {[ \\[ ] \\]}
    set inst [$block findInst [string map $escape $old]]
    if {$inst eq "NULL"} {
        error "final: flop $old of a widened memory is not in the design"
    }
    set target [string map $escape $new]
    if {[$block findInst $target] ne "NULL"} {
        error "final: $new exists already"
    }
    $inst rename $target
    incr renamed
}
close $table
puts "final: $renamed flops of widened memories take the RTL's names"

# Fill the empty sites
# Fill with every flavour's fill cells: the placer fills each gap in the threshold implant of the
# cells beside it, and stops with DPL-0050 next to SLVT cells when only LVT fill is offered.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_supplies
check_placement -verbose

# Views for integration
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/stream_engine.lef
report_cell_counts $build/reports/6_final_cells.txt
report_design_area
