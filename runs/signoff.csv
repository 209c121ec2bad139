name,figure,value
pimc_branch,bench_samples_per_div4_cycle,1
pimc_branch,bench_tap_updates_per_sample,2
pimc_branch,cell_area_um2,7084
pimc_branch,core_area_um2,12465.9
pimc_branch,die_area_um2,12784.9
pimc_branch,excepted_endpoints,893
pimc_branch,exceptions,13
pimc_branch,hold_slack_ns,0.007031
pimc_branch,max_delays_ns,10.8889
pimc_branch,multicycles,7
pimc_branch,period_ns,0.8889
pimc_branch,power_mw,18.0288
pimc_branch,setup_slack_ns,0.012442
pimc_branch,synth_cells,48074
pimc_branch,timed_endpoints,19192
pimc_branch,wire_length_um,259111
pimc_branch_eco1,bench_samples_per_div4_cycle,1
pimc_branch_eco1,bench_tap_updates_per_sample,2
pimc_branch_eco1,cell_area_um2,7089.19
pimc_branch_eco1,core_area_um2,12465.9
pimc_branch_eco1,die_area_um2,12784.9
pimc_branch_eco1,excepted_endpoints,893
pimc_branch_eco1,exceptions,13
pimc_branch_eco1,hold_slack_ns,0.007031
pimc_branch_eco1,max_delays_ns,10.8889
pimc_branch_eco1,multicycles,7
pimc_branch_eco1,period_ns,0.8889
pimc_branch_eco1,power_mw,18.0398
pimc_branch_eco1,setup_slack_ns,0.012442
pimc_branch_eco1,synth_cells,49806
pimc_branch_eco1,timed_endpoints,19212
pimc_branch_eco1,wire_length_um,259773
pimc_branch_eco2,bench_samples_per_div4_cycle,1
pimc_branch_eco2,bench_tap_updates_per_sample,2
pimc_branch_eco2,cell_area_um2,7076.94
pimc_branch_eco2,core_area_um2,12465.9
pimc_branch_eco2,die_area_um2,12784.9
pimc_branch_eco2,excepted_endpoints,893
pimc_branch_eco2,exceptions,13
pimc_branch_eco2,hold_slack_ns,0.007189
pimc_branch_eco2,max_delays_ns,10.8889
pimc_branch_eco2,multicycles,7
pimc_branch_eco2,period_ns,0.8889
pimc_branch_eco2,power_mw,17.3683
pimc_branch_eco2,setup_slack_ns,0.013001
pimc_branch_eco2,synth_cells,49806
pimc_branch_eco2,timed_endpoints,19212
pimc_branch_eco2,wire_length_um,259810
pimc_branch_eco3,bench_samples_per_div4_cycle,1
pimc_branch_eco3,bench_tap_updates_per_sample,2
pimc_branch_eco3,cell_area_um2,7090.98
pimc_branch_eco3,core_area_um2,12465.9
pimc_branch_eco3,die_area_um2,12784.9
pimc_branch_eco3,excepted_endpoints,893
pimc_branch_eco3,exceptions,13
pimc_branch_eco3,hold_slack_ns,0.006847
pimc_branch_eco3,max_delays_ns,10.8889
pimc_branch_eco3,multicycles,7
pimc_branch_eco3,period_ns,0.8889
pimc_branch_eco3,power_mw,18.0566
pimc_branch_eco3,setup_slack_ns,0.012443
pimc_branch_eco3,synth_cells,48434
pimc_branch_eco3,timed_endpoints,19224
pimc_branch_eco3,wire_length_um,260165
pimc_top,bench_samples_per_div4_cycle,1
pimc_top,bench_tap_updates_per_sample,2
pimc_top,cell_area_um2,2173.32
pimc_top,core_area_um2,65796.9
pimc_top,die_area_um2,66983.3
pimc_top,excepted_endpoints,1954
pimc_top,exceptions,19
pimc_top,hold_slack_ns,0.000716
pimc_top,max_delays_ns,14.4445
pimc_top,multicycles,7
pimc_top,period_ns,0.8889
pimc_top,power_mw,114.899
pimc_top,setup_slack_ns,0.025454
pimc_top,synth_cells,13109
pimc_top,timed_endpoints,10641
pimc_top,wire_length_um,130706
pimc_top_eco1,bench_samples_per_div4_cycle,1
pimc_top_eco1,bench_tap_updates_per_sample,2
pimc_top_eco1,cell_area_um2,2173.32
pimc_top_eco1,core_area_um2,65796.9
pimc_top_eco1,die_area_um2,66983.3
pimc_top_eco1,excepted_endpoints,1954
pimc_top_eco1,exceptions,19
pimc_top_eco1,hold_slack_ns,0.000716
pimc_top_eco1,max_delays_ns,14.4445
pimc_top_eco1,multicycles,7
pimc_top_eco1,period_ns,0.8889
pimc_top_eco1,power_mw,114.943
pimc_top_eco1,setup_slack_ns,0.025454
pimc_top_eco1,synth_cells,13109
pimc_top_eco1,timed_endpoints,10641
pimc_top_eco1,wire_length_um,130706
pimc_top_eco2,bench_samples_per_div4_cycle,1
pimc_top_eco2,bench_tap_updates_per_sample,2
pimc_top_eco2,cell_area_um2,2173.32
pimc_top_eco2,core_area_um2,65796.9
pimc_top_eco2,die_area_um2,66983.3
pimc_top_eco2,excepted_endpoints,1954
pimc_top_eco2,exceptions,19
pimc_top_eco2,hold_slack_ns,0.000716
pimc_top_eco2,max_delays_ns,14.4445
pimc_top_eco2,multicycles,7
pimc_top_eco2,period_ns,0.8889
pimc_top_eco2,power_mw,112.208
pimc_top_eco2,setup_slack_ns,0.025454
pimc_top_eco2,synth_cells,13109
pimc_top_eco2,timed_endpoints,10641
pimc_top_eco2,wire_length_um,130706
pimc_top_eco3,bench_samples_per_div4_cycle,1
pimc_top_eco3,bench_tap_updates_per_sample,2
pimc_top_eco3,cell_area_um2,2173.32
pimc_top_eco3,core_area_um2,65796.9
pimc_top_eco3,die_area_um2,66983.3
pimc_top_eco3,excepted_endpoints,1954
pimc_top_eco3,exceptions,19
pimc_top_eco3,hold_slack_ns,0.000716
pimc_top_eco3,max_delays_ns,14.4445
pimc_top_eco3,multicycles,7
pimc_top_eco3,period_ns,0.8889
pimc_top_eco3,power_mw,115.011
pimc_top_eco3,setup_slack_ns,0.025454
pimc_top_eco3,synth_cells,13109
pimc_top_eco3,timed_endpoints,10641
pimc_top_eco3,wire_length_um,130706
