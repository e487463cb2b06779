name,figure,value
snf_part,bench_cycles,68780
snf_part,bench_wire_msps,2.0002
snf_part,bench_workload_from_ns,232723
snf_part,bench_workload_to_ns,488702
snf_part,cell_area_um2,910408
snf_part,core_area_um2,2.44552e+06
snf_part,die_area_um2,2.50164e+06
snf_part,excepted_endpoints,0
snf_part,exceptions,5
snf_part,hold_slack_ns,0.059283
snf_part,period_ns,8.62
snf_part,power_mw,57.4524
snf_part,setup_slack_ns,0.542353
snf_part,synth_cells,50538
snf_part,timed_endpoints,26638
snf_part,wire_length_um,3.14108e+06
snf_top,bench_cycles,68780
snf_top,bench_wire_msps,2.0002
snf_top,bench_workload_from_ns,232723
snf_top,bench_workload_to_ns,488702
snf_top,cell_area_um2,1.01046e+06
snf_top,core_area_um2,1.30663e+07
snf_top,die_area_um2,1.32457e+07
snf_top,excepted_endpoints,8
snf_top,exceptions,7
snf_top,hold_slack_ns,0.081821
snf_top,max_delays_ns,4.31
snf_top,period_ns,8.62
snf_top,power_mw,271.638
snf_top,setup_slack_ns,0.292172
snf_top,synth_cells,45016
snf_top,timed_endpoints,36472
snf_top,wire_length_um,4.36898e+06
