name,figure,value
ncm_engine,bench_rx_stall_cycles,0
ncm_engine,bench_tx_idle_cycles,0
ncm_engine,bench_usb_in_gap_cycles,0
ncm_engine,cell_area_um2,12501.9
ncm_engine,core_area_um2,41016.2
ncm_engine,die_area_um2,42833.9
ncm_engine,excepted_endpoints,176
ncm_engine,exceptions,8
ncm_engine,hold_slack_ns,0.008719
ncm_engine,max_delays_ns,0.9
ncm_engine,period_ns,0.909
ncm_engine,power_mw,83.8326
ncm_engine,setup_slack_ns,0.01202
ncm_engine,synth_cells,77354
ncm_engine,timed_endpoints,64502
ncm_engine,wire_length_um,756219
