name,figure,value
ulbf,bench_beam_latency_ns,72.446
ulbf,bench_beam_transfer_latency_ns,68.376
ulbf,bench_products_per_10_cycles,8
ulbf,bench_update_latency_samples,58
ulbf,cell_area_um2,13574.7
ulbf,core_area_um2,48517.1
ulbf,die_area_um2,50438.9
ulbf,excepted_endpoints,174
ulbf,exceptions,12
ulbf,hold_slack_ns,-0.004521
ulbf,max_delays_ns,0.8138
ulbf,period_ns,0.8138
ulbf,power_mw,120.03
ulbf,setup_slack_ns,0.033928
ulbf,synth_cells,106224
ulbf,timed_endpoints,41398
ulbf,wire_length_um,516300
