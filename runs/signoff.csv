name,figure,value
fbrx,bench_mixed_cycles,23361
fbrx,bench_symbol_cycles,20951
fbrx,cell_area_um2,1.01347e+06
fbrx,core_area_um2,3.4247e+06
fbrx,die_area_um2,3.60051e+06
fbrx,excepted_endpoints,358
fbrx,exceptions,14
fbrx,hold_slack_ns,0.031989
fbrx,max_delays_ns,9.708
fbrx,period_ns,9.708
fbrx,power_mw,53.1695
fbrx,setup_slack_ns,0.318442
fbrx,synth_cells,50936
fbrx,timed_endpoints,38547
fbrx,wire_length_um,2.85016e+06
