name,figure,value
rockwood,bench_region_cycles,5337
rockwood,cell_area_um2,11361.9
rockwood,core_area_um2,34487.2
rockwood,die_area_um2,36666.1
rockwood,excepted_endpoints,570
rockwood,exceptions,34
rockwood,hold_slack_ns,0.001569
rockwood,max_delays_ns,1.25
rockwood,period_ns,1.25
rockwood,power_mw,58.3955
rockwood,setup_slack_ns,0.000306
rockwood,synth_cells,61774
rockwood,timed_endpoints,54426
rockwood,wire_length_um,651899
rockwood_eco,bench_region_cycles,5337
rockwood_eco,cell_area_um2,11361.9
rockwood_eco,core_area_um2,34487.2
rockwood_eco,die_area_um2,36666.1
rockwood_eco,excepted_endpoints,570
rockwood_eco,exceptions,34
rockwood_eco,hold_slack_ns,0.001568
rockwood_eco,max_delays_ns,1.25
rockwood_eco,period_ns,1.25
rockwood_eco,power_mw,58.3955
rockwood_eco,setup_slack_ns,0.000293
rockwood_eco,synth_cells,61774
rockwood_eco,timed_endpoints,54430
rockwood_eco,wire_length_um,651966
rockwood_rev2,bench_region_cycles,5337
rockwood_rev2,cell_area_um2,11361.9
rockwood_rev2,core_area_um2,34487.2
rockwood_rev2,die_area_um2,36666.1
rockwood_rev2,excepted_endpoints,576
rockwood_rev2,exceptions,34
rockwood_rev2,hold_slack_ns,0.001569
rockwood_rev2,max_delays_ns,1.25
rockwood_rev2,period_ns,1.25
rockwood_rev2,power_mw,58.3971
rockwood_rev2,setup_slack_ns,0.000306
rockwood_rev2,synth_cells,61871
rockwood_rev2,timed_endpoints,54432
rockwood_rev2,wire_length_um,652117
rockwood_rev3,bench_region_cycles,5337
rockwood_rev3,cell_area_um2,11361.9
rockwood_rev3,core_area_um2,34487.2
rockwood_rev3,die_area_um2,36666.1
rockwood_rev3,excepted_endpoints,576
rockwood_rev3,exceptions,35
rockwood_rev3,hold_slack_ns,0.001569
rockwood_rev3,max_delays_ns,1.25
rockwood_rev3,period_ns,1.25
rockwood_rev3,power_mw,58.397
rockwood_rev3,setup_slack_ns,0.000318
rockwood_rev3,synth_cells,61884
rockwood_rev3,timed_endpoints,54432
rockwood_rev3,wire_length_um,652535
