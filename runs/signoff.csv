name,figure,value
rockwood,bench_region_cycles,5337
rockwood,cell_area_um2,11041.3
rockwood,core_area_um2,34712.6
rockwood,die_area_um2,36893.8
rockwood,excepted_endpoints,570
rockwood,exceptions,34
rockwood,hold_slack_ns,-0.08012
rockwood,max_delays_ns,1.25
rockwood,period_ns,1.25
rockwood,power_mw,58.6827
rockwood,setup_slack_ns,-0.03453
rockwood,synth_cells,61551
rockwood,timed_endpoints,54584
rockwood,wire_length_um,634361
