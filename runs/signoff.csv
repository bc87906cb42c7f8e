name,figure,value
ulbf,bench_beam_latency_ns,72.446
ulbf,bench_beam_transfer_latency_ns,68.376
ulbf,bench_products_per_10_cycles,8
ulbf,bench_update_latency_samples,58
ulbf,cell_area_um2,13633.5
ulbf,core_area_um2,48517.1
ulbf,die_area_um2,50438.9
ulbf,excepted_endpoints,174
ulbf,exceptions,12
ulbf,hold_slack_ns,0.001573
ulbf,max_delays_ns,0.8138
ulbf,period_ns,0.8138
ulbf,power_mw,120.01
ulbf,setup_slack_ns,0.028026
ulbf,synth_cells,105331
ulbf,timed_endpoints,41654
ulbf,wire_length_um,501558
