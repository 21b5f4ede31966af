# Detailed routing

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_1_grt.odb
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}
set block [ord::get_db_block]

# Route M2 to M7 along the global route's guides
# Clock nets stay on M4 to M7, as the tree stages estimated them.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
write_db $build/5_2_route_raw.odb

# Check antennas and opens
check_antennas -report_file $build/reports/5_2_antennas.rpt
set violations 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/5_2_route_drc.rpt]]]
}
puts "detailed route: $violations violations left"
report_design_area

write_db $build/5_2_route.odb
