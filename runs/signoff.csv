name,figure,value
mcrx_chip,bench_decision_cycles,3478
mcrx_chip,bench_filter_cycles,2180
mcrx_chip,bench_peak_from_ns,2.02586e+07
mcrx_chip,bench_peak_to_ns,2.02888e+07
mcrx_chip,cell_area_um2,1.88604e+06
mcrx_chip,core_area_um2,4.30816e+06
mcrx_chip,die_area_um2,7.87925e+06
mcrx_chip,excepted_endpoints,602
mcrx_chip,exceptions,18
mcrx_chip,hold_slack_ns,0.049199
mcrx_chip,max_delays_ns,8
mcrx_chip,multicycles,6
mcrx_chip,period_ns,8.6806
mcrx_chip,power_mw,168.287
mcrx_chip,setup_slack_ns,0.049273
mcrx_chip,synth_cells,167939
mcrx_chip,timed_endpoints,146002
mcrx_chip,wire_length_um,5.84194e+06
