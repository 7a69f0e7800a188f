name,figure,value
fbrx,bench_mixed_cycles,23361
fbrx,bench_symbol_cycles,20951
fbrx,cell_area_um2,941173
fbrx,core_area_um2,3.4247e+06
fbrx,die_area_um2,3.60051e+06
fbrx,excepted_endpoints,358
fbrx,exceptions,14
fbrx,hold_slack_ns,0.055572
fbrx,max_delays_ns,9.708
fbrx,period_ns,9.708
fbrx,power_mw,41.1745
fbrx,setup_slack_ns,0.74956
fbrx,synth_cells,50936
fbrx,timed_endpoints,38629
fbrx,wire_length_um,2.78733e+06
fbrx13,bench_mixed_cycles,23361
fbrx13,bench_symbol_cycles,20951
fbrx13,cell_area_um2,947757
fbrx13,core_area_um2,3.4247e+06
fbrx13,die_area_um2,3.60051e+06
fbrx13,excepted_endpoints,360
fbrx13,exceptions,14
fbrx13,hold_slack_ns,0.032544
fbrx13,max_delays_ns,9.708
fbrx13,period_ns,9.708
fbrx13,power_mw,41.5615
fbrx13,setup_slack_ns,0.597221
fbrx13,synth_cells,51248
fbrx13,timed_endpoints,38469
fbrx13,wire_length_um,2.78254e+06
fbrx4,bench_mixed_cycles,23760
fbrx4,bench_symbol_cycles,20960
fbrx4,cell_area_um2,1.15652e+06
fbrx4,core_area_um2,4.25307e+06
fbrx4,die_area_um2,4.44864e+06
fbrx4,excepted_endpoints,360
fbrx4,exceptions,14
fbrx4,hold_slack_ns,0.068986
fbrx4,max_delays_ns,9.708
fbrx4,period_ns,9.708
fbrx4,power_mw,50.5686
fbrx4,setup_slack_ns,0.191604
fbrx4,synth_cells,63117
fbrx4,timed_endpoints,47137
fbrx4,wire_length_um,3.47052e+06
fbrx_eco,bench_mixed_cycles,23361
fbrx_eco,bench_symbol_cycles,20951
fbrx_eco,cell_area_um2,942127
fbrx_eco,core_area_um2,3.4247e+06
fbrx_eco,die_area_um2,3.60051e+06
fbrx_eco,excepted_endpoints,358
fbrx_eco,exceptions,14
fbrx_eco,hold_slack_ns,0.055572
fbrx_eco,max_delays_ns,9.708
fbrx_eco,period_ns,9.708
fbrx_eco,power_mw,41.0756
fbrx_eco,setup_slack_ns,0.745731
fbrx_eco,synth_cells,51140
fbrx_eco,timed_endpoints,38659
fbrx_eco,wire_length_um,2.79827e+06
