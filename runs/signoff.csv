name,figure,value
canberra_fec,bench_position_cycles,624.38
canberra_fec,bench_throughput_mbps,9472
canberra_fec,cell_area_um2,2547.26
canberra_fec,core_area_um2,208483
canberra_fec,die_area_um2,212556
canberra_fec,excepted_endpoints,256
canberra_fec,exceptions,10
canberra_fec,hold_slack_ns,0.015406
canberra_fec,max_delays_ns,10.909
canberra_fec,period_ns,0.909
canberra_fec,power_mw,289.527
canberra_fec,setup_slack_ns,0.019786
canberra_fec,synth_cells,6649
canberra_fec,timed_endpoints,13096
canberra_fec,wire_length_um,321601
fec_engine,bench_position_cycles,621.64
fec_engine,cell_area_um2,5295.92
fec_engine,core_area_um2,24253.7
fec_engine,die_area_um2,25655.2
fec_engine,excepted_endpoints,0
fec_engine,exceptions,2
fec_engine,hold_slack_ns,0.015081
fec_engine,period_ns,0.909
fec_engine,power_mw,68.1637
fec_engine,setup_slack_ns,0.051941
fec_engine,synth_cells,23593
fec_engine,timed_endpoints,30718
fec_engine,wire_length_um,321492
