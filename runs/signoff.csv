name,figure,value
canberra_fec,bench_position_cycles,624.38
canberra_fec,bench_throughput_mbps,8610.1
canberra_fec,cell_area_um2,2458.73
canberra_fec,core_area_um2,208502
canberra_fec,die_area_um2,212575
canberra_fec,excepted_endpoints,256
canberra_fec,exceptions,10
canberra_fec,hold_slack_ns,0.014515
canberra_fec,max_delays_ns,11
canberra_fec,period_ns,1
canberra_fec,power_mw,271.429
canberra_fec,setup_slack_ns,0.034745
canberra_fec,synth_cells,6658
canberra_fec,timed_endpoints,13086
canberra_fec,wire_length_um,326174
fec_engine,bench_position_cycles,621.64
fec_engine,cell_area_um2,5367
fec_engine,core_area_um2,24260.3
fec_engine,die_area_um2,25662.1
fec_engine,excepted_endpoints,0
fec_engine,exceptions,2
fec_engine,hold_slack_ns,0.012821
fec_engine,period_ns,1
fec_engine,power_mw,63.8408
fec_engine,setup_slack_ns,0.04685
fec_engine,synth_cells,23557
fec_engine,timed_endpoints,30718
fec_engine,wire_length_um,306418
