name,figure,value
stream_engine,bench_erdy_to_ar_cycles,12
stream_engine,bench_fabric_stall_cycles,0
stream_engine,bench_packet_port_cycles,256
stream_engine,cell_area_um2,21604.8
stream_engine,core_area_um2,51270.4
stream_engine,die_area_um2,53364.1
stream_engine,excepted_endpoints,70
stream_engine,exceptions,9
stream_engine,hold_slack_ns,0.007831
stream_engine,max_delays_ns,1.25
stream_engine,period_ns,1.25
stream_engine,power_mw,78.0993
stream_engine,setup_slack_ns,0.000621
stream_engine,synth_cells,143215
stream_engine,timed_endpoints,86286
stream_engine,wire_length_um,1.29188e+06
