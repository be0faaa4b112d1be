name,figure,value
ibecc,bench_chien_positions,4
ibecc,bench_clean_read_latency,7
ibecc,bench_corrected_cycles_per_line,18
ibecc,bench_interleaved_read_bursts_per_line,2
ibecc,bench_random_read_bursts_per_line,2
ibecc,bench_read_cycles_per_8_lines,18
ibecc,bench_read_cycles_per_8_lines_at_73,18
ibecc,bench_read_cycles_per_8_lines_at_74,18.27
ibecc,bench_read_cycles_per_8_lines_at_80,19.87
ibecc,bench_write_cycles_per_8_lines,24
ibecc,cell_area_um2,19207.6
ibecc,core_area_um2,74742.9
ibecc,corrected_rate_excess,0
ibecc,die_area_um2,77271.7
ibecc,excepted_endpoints,616
ibecc,exceptions,16
ibecc,hold_slack_ns,0.009049
ibecc,max_delays_ns,15.889
ibecc,period_ns,0.889
ibecc,power_mw,74.3394
ibecc,setup_slack_ns,0.008877
ibecc,synth_cells,114204
ibecc,timed_endpoints,88160
ibecc,wire_length_um,1.0036e+06
ibecc_eco,bench_chien_positions,4
ibecc_eco,bench_clean_read_latency,7
ibecc_eco,bench_corrected_cycles_per_line,18
ibecc_eco,bench_interleaved_read_bursts_per_line,2
ibecc_eco,bench_random_read_bursts_per_line,2
ibecc_eco,bench_read_cycles_per_8_lines,18
ibecc_eco,bench_read_cycles_per_8_lines_at_73,18
ibecc_eco,bench_read_cycles_per_8_lines_at_74,18.27
ibecc_eco,bench_read_cycles_per_8_lines_at_80,19.87
ibecc_eco,bench_write_cycles_per_8_lines,24
ibecc_eco,cell_area_um2,19207.6
ibecc_eco,core_area_um2,74742.9
ibecc_eco,corrected_rate_excess,0
ibecc_eco,die_area_um2,77271.7
ibecc_eco,excepted_endpoints,616
ibecc_eco,exceptions,16
ibecc_eco,hold_slack_ns,0.009076
ibecc_eco,max_delays_ns,15.889
ibecc_eco,period_ns,0.889
ibecc_eco,power_mw,73.7239
ibecc_eco,setup_slack_ns,0.009037
ibecc_eco,synth_cells,114204
ibecc_eco,timed_endpoints,88160
ibecc_eco,wire_length_um,1.0036e+06
