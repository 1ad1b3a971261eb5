name,figure,value
bsa,bench_ace_fwd_gbps,17.07
bsa,bench_cpu_fwd_gbps,17.07
bsa,bench_fast_snoop_worst_cycles,6
bsa,bench_tag_ops_per_bank_cycle,1
bsa,cell_area_um2,1320.69
bsa,core_area_um2,48584.4
bsa,die_area_um2,48584.4
bsa,excepted_endpoints,850
bsa,exceptions,18
bsa,hold_slack_ns,0.011465
bsa,max_delays_ns,1.25
bsa,multicycles,3
bsa,period_ns,1.25
bsa,power_mw,39.96
bsa,setup_slack_ns,0.086925
bsa,synth_cells,5150
bsa,timed_endpoints,15756
bsa,wire_length_um,40211.8
bsa_acc,bench_ace_fwd_gbps,17.07
bsa_acc,bench_cpu_fwd_gbps,17.07
bsa_acc,bench_fast_snoop_worst_cycles,6
bsa_acc,bench_tag_ops_per_bank_cycle,1
bsa_acc,cell_area_um2,15266.9
bsa_acc,core_area_um2,42273.9
bsa_acc,die_area_um2,42273.9
bsa_acc,excepted_endpoints,0
bsa_acc,exceptions,1
bsa_acc,hold_slack_ns,0.008343
bsa_acc,period_ns,1.25
bsa_acc,power_mw,37.5231
bsa_acc,setup_slack_ns,0.042435
bsa_acc,synth_cells,77865
bsa_acc,timed_endpoints,90534
bsa_acc,wire_length_um,1.19066e+06
