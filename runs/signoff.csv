name,figure,value
iprx,bench_fill_cycles_per_line,57
iprx,bench_payload_bits_per_rxclk,64
iprx,bench_pi_latency_cycles,5
iprx,cell_area_um2,393719
iprx,core_area_um2,4.19307e+06
iprx,die_area_um2,4.29457e+06
iprx,excepted_endpoints,7788
iprx,exceptions,47
iprx,hold_slack_ns,0.040818
iprx,max_delays_ns,179.393
iprx,period_ns,12.121
iprx,power_mw,95.7044
iprx,setup_slack_ns,1.08375
iprx,synth_cells,34164
iprx,timed_endpoints,34531
iprx,wire_length_um,1.8944e+06
