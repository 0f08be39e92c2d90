name,figure,value
spf_fabric,bench_rows_per_kcycle,1000
spf_fabric,cell_area_um2,2519.88
spf_fabric,core_area_um2,75786.8
spf_fabric,die_area_um2,78585
spf_fabric,excepted_endpoints,4
spf_fabric,exceptions,4
spf_fabric,hold_slack_ns,0.011016
spf_fabric,max_delays_ns,0.904
spf_fabric,period_ns,0.904
spf_fabric,power_mw,110.599
spf_fabric,setup_slack_ns,0.123843
spf_fabric,synth_cells,11131
spf_fabric,timed_endpoints,19172
spf_fabric,wire_length_um,163106
spf_stripe,bench_stripe_latency_cycles,5
spf_stripe,cell_area_um2,2546.63
spf_stripe,core_area_um2,4057.67
spf_stripe,die_area_um2,4382.98
spf_stripe,excepted_endpoints,0
spf_stripe,exceptions,2
spf_stripe,hold_slack_ns,0.005292
spf_stripe,period_ns,0.904
spf_stripe,power_mw,7.71868
spf_stripe,setup_slack_ns,0.00608
spf_stripe,synth_cells,12470
spf_stripe,timed_endpoints,15200
spf_stripe,wire_length_um,85629.8
