name,figure,value
fbc,bench_rhold_subblock_cycles,64
fbc,bench_subblock_cycles,64
fbc,bench_tile_cycles,64
fbc,cell_area_um2,8163.17
fbc,core_area_um2,43624.5
fbc,die_area_um2,43784.3
fbc,excepted_endpoints,573
fbc,exceptions,16
fbc,hold_slack_ns,0.000942
fbc,max_delays_ns,0.937
fbc,period_ns,0.937
fbc,power_mw,60.2506
fbc,setup_slack_ns,0.002599
fbc,synth_cells,50871
fbc,timed_endpoints,71088
fbc,wire_length_um,340056
fbc_enc,bench_rhold_subblock_cycles,64
fbc_enc,bench_subblock_cycles,64
fbc_enc,bench_tile_cycles,64
fbc_enc,cell_area_um2,9880.31
fbc_enc,core_area_um2,22660.8
fbc_enc,die_area_um2,22746.1
fbc_enc,excepted_endpoints,0
fbc_enc,exceptions,2
fbc_enc,hold_slack_ns,0.002127
fbc_enc,period_ns,0.937
fbc_enc,power_mw,37.8197
fbc_enc,setup_slack_ns,0.016409
fbc_enc,synth_cells,61462
fbc_enc,timed_endpoints,58388
fbc_enc,wire_length_um,425148
