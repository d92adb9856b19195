name,figure,value
fbc,bench_subblock_cycles,64
fbc,bench_tile_cycles,64
fbc,cell_area_um2,7132.45
fbc,core_area_um2,43624.5
fbc,die_area_um2,43784.3
fbc,excepted_endpoints,546
fbc,exceptions,13
fbc,hold_slack_ns,0.004476
fbc,max_delays_ns,0.937
fbc,period_ns,0.937
fbc,power_mw,90.3029
fbc,setup_slack_ns,0.01663
fbc,synth_cells,42901
fbc,timed_endpoints,57606
fbc,wire_length_um,277198
fbc_enc,bench_subblock_cycles,64
fbc_enc,bench_tile_cycles,64
fbc_enc,cell_area_um2,9164.75
fbc_enc,core_area_um2,22660.8
fbc_enc,die_area_um2,22746.1
fbc_enc,excepted_endpoints,0
fbc_enc,exceptions,2
fbc_enc,hold_slack_ns,0.002032
fbc_enc,period_ns,0.937
fbc_enc,power_mw,56.5559
fbc_enc,setup_slack_ns,0.009099
fbc_enc,synth_cells,56956
fbc_enc,timed_endpoints,49270
fbc_enc,wire_length_um,413888
