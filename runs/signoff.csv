name,figure,value
iprx,bench_fill_cycles_per_line,57
iprx,bench_payload_bits_per_rxclk,64
iprx,bench_pi_latency_cycles,5
iprx,cell_area_um2,397979
iprx,core_area_um2,4.19307e+06
iprx,die_area_um2,4.29457e+06
iprx,excepted_endpoints,7802
iprx,exceptions,47
iprx,hold_slack_ns,0.042646
iprx,max_delays_ns,179.393
iprx,period_ns,12.121
iprx,power_mw,97.639
iprx,setup_slack_ns,1.07217
iprx,synth_cells,34164
iprx,timed_endpoints,34538
iprx,wire_length_um,1.909e+06
iprx-100,bench_fill_cycles_per_line,57
iprx-100,bench_payload_bits_per_rxclk,64
iprx-100,bench_pi_latency_cycles,5
iprx-100,cell_area_um2,402631
iprx-100,core_area_um2,4.19307e+06
iprx-100,die_area_um2,4.29457e+06
iprx-100,excepted_endpoints,7746
iprx-100,exceptions,47
iprx-100,hold_slack_ns,0.001147
iprx-100,max_delays_ns,165.151
iprx-100,payload_gbps,6.4
iprx-100,period_ns,10
iprx-100,power_mw,107.178
iprx-100,setup_slack_ns,0.899402
iprx-100,synth_cells,34354
iprx-100,timed_endpoints,34942
iprx-100,wire_length_um,1.88884e+06
iprx-100-21,bench_fill_cycles_per_line,57
iprx-100-21,bench_payload_bits_per_rxclk,64
iprx-100-21,bench_pi_latency_cycles,5
iprx-100-21,cell_area_um2,412961
iprx-100-21,core_area_um2,4.19307e+06
iprx-100-21,die_area_um2,4.29457e+06
iprx-100-21,excepted_endpoints,7802
iprx-100-21,exceptions,47
iprx-100-21,hold_slack_ns,0.00308
iprx-100-21,max_delays_ns,165.151
iprx-100-21,payload_gbps,6.4
iprx-100-21,period_ns,10
iprx-100-21,power_mw,108.216
iprx-100-21,setup_slack_ns,1.07913
iprx-100-21,synth_cells,34847
iprx-100-21,timed_endpoints,36688
iprx-100-21,wire_length_um,1.90755e+06
iprx-13,bench_fill_cycles_per_line,57
iprx-13,bench_payload_bits_per_rxclk,64
iprx-13,bench_pi_latency_cycles,5
iprx-13,cell_area_um2,410032
iprx-13,core_area_um2,4.19307e+06
iprx-13,die_area_um2,4.29457e+06
iprx-13,excepted_endpoints,7966
iprx-13,exceptions,47
iprx-13,hold_slack_ns,0.001561
iprx-13,max_delays_ns,179.393
iprx-13,period_ns,12.121
iprx-13,power_mw,98.8061
iprx-13,setup_slack_ns,1.156
iprx-13,synth_cells,34612
iprx-13,timed_endpoints,36312
iprx-13,wire_length_um,1.93496e+06
iprx-eco1,bench_fill_cycles_per_line,57
iprx-eco1,bench_payload_bits_per_rxclk,64
iprx-eco1,bench_pi_latency_cycles,5
iprx-eco1,cell_area_um2,398367
iprx-eco1,core_area_um2,4.19307e+06
iprx-eco1,die_area_um2,4.29457e+06
iprx-eco1,excepted_endpoints,7788
iprx-eco1,exceptions,47
iprx-eco1,hold_slack_ns,0.040022
iprx-eco1,max_delays_ns,179.393
iprx-eco1,period_ns,12.121
iprx-eco1,power_mw,97.6194
iprx-eco1,setup_slack_ns,1.08375
iprx-eco1,synth_cells,34226
iprx-eco1,timed_endpoints,34531
iprx-eco1,wire_length_um,1.90874e+06
iprx-eco2,bench_fill_cycles_per_line,57
iprx-eco2,bench_payload_bits_per_rxclk,64
iprx-eco2,bench_pi_latency_cycles,5
iprx-eco2,cell_area_um2,339581
iprx-eco2,core_area_um2,4.19307e+06
iprx-eco2,core_power_mw,46.6279
iprx-eco2,die_area_um2,4.29457e+06
iprx-eco2,excepted_endpoints,7788
iprx-eco2,exceptions,47
iprx-eco2,hold_slack_ns,0.072542
iprx-eco2,max_delays_ns,179.393
iprx-eco2,period_ns,12.121
iprx-eco2,power_mw,93.5307
iprx-eco2,setup_slack_ns,0.114143
iprx-eco2,synth_cells,34226
iprx-eco2,timed_endpoints,34531
iprx-eco2,wire_length_um,1.91801e+06
