name,figure,value
canberra_fec,bench_position_cycles,624.38
canberra_fec,bench_throughput_mbps,8610.1
canberra_fec,cell_area_um2,2541.94
canberra_fec,core_area_um2,208483
canberra_fec,die_area_um2,212556
canberra_fec,excepted_endpoints,256
canberra_fec,exceptions,10
canberra_fec,hold_slack_ns,0.013038
canberra_fec,max_delays_ns,11
canberra_fec,period_ns,1
canberra_fec,power_mw,276.864
canberra_fec,setup_slack_ns,0.01199
canberra_fec,synth_cells,6638
canberra_fec,timed_endpoints,13074
canberra_fec,wire_length_um,335519
fec_engine,bench_position_cycles,624.38
fec_engine,bench_throughput_mbps,8610.1
fec_engine,cell_area_um2,5560.02
fec_engine,core_area_um2,24253.7
fec_engine,die_area_um2,25655.2
fec_engine,excepted_endpoints,0
fec_engine,exceptions,2
fec_engine,hold_slack_ns,0.012424
fec_engine,period_ns,1
fec_engine,power_mw,62.1477
fec_engine,setup_slack_ns,0.053284
fec_engine,synth_cells,23605
fec_engine,timed_endpoints,30694
fec_engine,wire_length_um,314201
