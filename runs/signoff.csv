name,figure,value
fec_engine,bench_position_cycles,624.38
fec_engine,bench_throughput_mbps,8610.1
fec_engine,cell_area_um2,5808.28
fec_engine,core_area_um2,24260.3
fec_engine,die_area_um2,25662.1
fec_engine,excepted_endpoints,0
fec_engine,exceptions,2
fec_engine,hold_slack_ns,0.016695
fec_engine,period_ns,1
fec_engine,power_mw,62.0732
fec_engine,setup_slack_ns,0.021812
fec_engine,synth_cells,23599
fec_engine,timed_endpoints,30680
fec_engine,wire_length_um,314451
