name,figure,value
mcrx_chip,bench_decision_cycles,3478
mcrx_chip,bench_filter_cycles,2180
mcrx_chip,bench_peak_from_ns,2.02586e+07
mcrx_chip,bench_peak_to_ns,2.02888e+07
mcrx_chip,cell_area_um2,1.8634e+06
mcrx_chip,core_area_um2,4.30816e+06
mcrx_chip,die_area_um2,7.87925e+06
mcrx_chip,excepted_endpoints,608
mcrx_chip,exceptions,18
mcrx_chip,hold_slack_ns,0.061376
mcrx_chip,max_delays_ns,8
mcrx_chip,multicycles,6
mcrx_chip,period_ns,8.6806
mcrx_chip,power_mw,168.462
mcrx_chip,setup_slack_ns,0.133255
mcrx_chip,synth_cells,166870
mcrx_chip,timed_endpoints,145070
mcrx_chip,wire_length_um,5.59604e+06
