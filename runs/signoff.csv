name,figure,value
stream_engine,bench_erdy_to_ar_cycles,12
stream_engine,bench_fabric_stall_cycles,0
stream_engine,bench_link0_rx_port_cycles_per_dp,262
stream_engine,bench_link0_tx_port_cycles_per_dp,262
stream_engine,bench_link1_rx_port_cycles_per_dp,262
stream_engine,bench_link1_tx_port_cycles_per_dp,262
stream_engine,bench_link2_rx_port_cycles_per_dp,262
stream_engine,bench_link2_tx_port_cycles_per_dp,262
stream_engine,bench_link3_rx_port_cycles_per_dp,262
stream_engine,bench_link3_tx_port_cycles_per_dp,262
stream_engine,bench_packet_port_cycles,256
stream_engine,bench_rx_port_cycles_per_dp,262
stream_engine,bench_tx_port_cycles_per_dp,262
stream_engine,cell_area_um2,22436.4
stream_engine,core_area_um2,51270.4
stream_engine,die_area_um2,53364.1
stream_engine,excepted_endpoints,29
stream_engine,exceptions,9
stream_engine,hold_slack_ns,0.008425
stream_engine,max_delays_ns,1.25
stream_engine,period_ns,1.25
stream_engine,power_mw,82.4976
stream_engine,setup_slack_ns,0.020038
stream_engine,synth_cells,146763
stream_engine,timed_endpoints,90642
stream_engine,wire_length_um,1.33595e+06
