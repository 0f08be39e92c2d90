name,figure,value
spf_fabric,bench_rows_per_kcycle,1000
spf_fabric,cell_area_um2,3919.26
spf_fabric,core_area_um2,75786.8
spf_fabric,die_area_um2,78585
spf_fabric,excepted_endpoints,4
spf_fabric,exceptions,4
spf_fabric,hold_slack_ns,0.003374
spf_fabric,max_delays_ns,0.813
spf_fabric,period_ns,0.813
spf_fabric,power_mw,123.753
spf_fabric,setup_slack_ns,0.049554
spf_fabric,synth_cells,18174
spf_fabric,timed_endpoints,27500
spf_fabric,wire_length_um,271772
spf_fabric_folded,bench_rows_per_kcycle,1000
spf_fabric_folded,cell_area_um2,3789.58
spf_fabric_folded,core_area_um2,75828.1
spf_fabric_folded,die_area_um2,78228.1
spf_fabric_folded,excepted_endpoints,4
spf_fabric_folded,exceptions,4
spf_fabric_folded,hold_slack_ns,0.001518
spf_fabric_folded,max_delays_ns,0.813
spf_fabric_folded,period_ns,0.813
spf_fabric_folded,power_mw,123.738
spf_fabric_folded,setup_slack_ns,0.038846
spf_fabric_folded,synth_cells,18174
spf_fabric_folded,timed_endpoints,27500
spf_fabric_folded,wire_length_um,249964
spf_stripe,bench_stripe_latency_cycles,5
spf_stripe,cell_area_um2,2596.29
spf_stripe,core_area_um2,4057.67
spf_stripe,die_area_um2,4382.98
spf_stripe,excepted_endpoints,0
spf_stripe,exceptions,2
spf_stripe,hold_slack_ns,0.005
spf_stripe,period_ns,0.813
spf_stripe,power_mw,8.39617
spf_stripe,setup_slack_ns,0.050332
spf_stripe,synth_cells,12484
spf_stripe,timed_endpoints,15200
spf_stripe,wire_length_um,78981.4
