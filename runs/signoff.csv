name,figure,value
canberra_fec,bench_position_cycles,624.38
canberra_fec,bench_throughput_mbps,9472
canberra_fec,cell_area_um2,2582.18
canberra_fec,core_area_um2,208483
canberra_fec,die_area_um2,212556
canberra_fec,excepted_endpoints,256
canberra_fec,exceptions,10
canberra_fec,hold_slack_ns,0.0146
canberra_fec,max_delays_ns,10.909
canberra_fec,period_ns,0.909
canberra_fec,power_mw,289.241
canberra_fec,setup_slack_ns,0.021821
canberra_fec,synth_cells,6702
canberra_fec,timed_endpoints,13094
canberra_fec,wire_length_um,318492
canberra_fec-wide,bench_position_cycles,624.38
canberra_fec-wide,bench_throughput_mbps,9472
canberra_fec-wide,cell_area_um2,2501.42
canberra_fec-wide,core_area_um2,207801
canberra_fec-wide,die_area_um2,211867
canberra_fec-wide,excepted_endpoints,256
canberra_fec-wide,exceptions,10
canberra_fec-wide,hold_slack_ns,0.013705
canberra_fec-wide,max_delays_ns,10.909
canberra_fec-wide,period_ns,0.909
canberra_fec-wide,power_mw,267.683
canberra_fec-wide,setup_slack_ns,0.023607
canberra_fec-wide,synth_cells,6699
canberra_fec-wide,timed_endpoints,13090
canberra_fec-wide,wire_length_um,316399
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
fec_engine-wide,bench_position_cycles,621.64
fec_engine-wide,cell_area_um2,5243.93
fec_engine-wide,core_area_um2,24160.7
fec_engine-wide,die_area_um2,25559.6
fec_engine-wide,excepted_endpoints,0
fec_engine-wide,exceptions,2
fec_engine-wide,hold_slack_ns,0.015243
fec_engine-wide,period_ns,0.909
fec_engine-wide,power_mw,62.8218
fec_engine-wide,setup_slack_ns,0.032378
fec_engine-wide,synth_cells,23688
fec_engine-wide,timed_endpoints,30674
fec_engine-wide,wire_length_um,305068
