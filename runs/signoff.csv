name,figure,value
bsa,bench_ace_fwd_gbps,12.8
bsa,bench_cpu_fwd_gbps,12.8
bsa,bench_fast_snoop_worst_cycles,6
bsa,bench_tag_ops_per_bank_cycle,1
bsa,cell_area_um2,1325.95
bsa,core_area_um2,50094
bsa,die_area_um2,50094
bsa,excepted_endpoints,914
bsa,exceptions,20
bsa,hold_slack_ns,0.009422
bsa,max_delays_ns,1.25
bsa,multicycles,3
bsa,period_ns,1.25
bsa,power_mw,35.4389
bsa,setup_slack_ns,0.087926
bsa,synth_cells,5145
bsa,timed_endpoints,15773
bsa,wire_length_um,41523.5
bsa_acc,bench_ace_fwd_gbps,12.8
bsa_acc,bench_cpu_fwd_gbps,12.8
bsa_acc,bench_fast_snoop_worst_cycles,6
bsa_acc,bench_tag_ops_per_bank_cycle,1
bsa_acc,cell_area_um2,15628.3
bsa_acc,core_area_um2,43685.8
bsa_acc,die_area_um2,43685.8
bsa_acc,excepted_endpoints,0
bsa_acc,exceptions,1
bsa_acc,hold_slack_ns,0.010302
bsa_acc,period_ns,1.25
bsa_acc,power_mw,33.6028
bsa_acc,setup_slack_ns,0.04942
bsa_acc,synth_cells,81965
bsa_acc,timed_endpoints,94567
bsa_acc,wire_length_um,1.08801e+06
