name,figure,value
drm_scanner,bench_cycles,269340
drm_scanner,bench_trellis_steps_per_kcycle,500
drm_scanner,cell_area_um2,1.01015e+06
drm_scanner,core_area_um2,3.94025e+06
drm_scanner,die_area_um2,4.15896e+06
drm_scanner,excepted_endpoints,4790
drm_scanner,exceptions,24
drm_scanner,hold_slack_ns,0.050732
drm_scanner,max_delays_ns,49.434
drm_scanner,period_ns,9.434
drm_scanner,power_mw,20.628
drm_scanner,setup_slack_ns,0.330981
drm_scanner,synth_cells,46252
drm_scanner,timed_endpoints,33193
drm_scanner,wire_length_um,2.70716e+06
drm_scanner-eco_a,bench_cycles,269340
drm_scanner-eco_a,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_a,cell_area_um2,1.00034e+06
drm_scanner-eco_a,core_area_um2,3.94025e+06
drm_scanner-eco_a,die_area_um2,4.15896e+06
drm_scanner-eco_a,excepted_endpoints,4778
drm_scanner-eco_a,exceptions,24
drm_scanner-eco_a,hold_slack_ns,0.050732
drm_scanner-eco_a,max_delays_ns,49.434
drm_scanner-eco_a,period_ns,9.434
drm_scanner-eco_a,power_mw,20.6256
drm_scanner-eco_a,setup_slack_ns,0.332994
drm_scanner-eco_a,synth_cells,45512
drm_scanner-eco_a,timed_endpoints,33091
drm_scanner-eco_a,wire_length_um,2.63399e+06
drm_scanner-eco_ab,bench_cycles,269340
drm_scanner-eco_ab,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_ab,cell_area_um2,1.00161e+06
drm_scanner-eco_ab,core_area_um2,3.94025e+06
drm_scanner-eco_ab,die_area_um2,4.15896e+06
drm_scanner-eco_ab,excepted_endpoints,4800
drm_scanner-eco_ab,exceptions,24
drm_scanner-eco_ab,hold_slack_ns,0.05002
drm_scanner-eco_ab,max_delays_ns,49.434
drm_scanner-eco_ab,period_ns,9.434
drm_scanner-eco_ab,power_mw,20.6968
drm_scanner-eco_ab,setup_slack_ns,0.330586
drm_scanner-eco_ab,synth_cells,45706
drm_scanner-eco_ab,timed_endpoints,33157
drm_scanner-eco_ab,wire_length_um,2.64529e+06
drm_scanner-eco_ab_spare,bench_cycles,269340
drm_scanner-eco_ab_spare,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_ab_spare,cell_area_um2,1.02545e+06
drm_scanner-eco_ab_spare,core_area_um2,3.94025e+06
drm_scanner-eco_ab_spare,die_area_um2,4.15896e+06
drm_scanner-eco_ab_spare,excepted_endpoints,4800
drm_scanner-eco_ab_spare,exceptions,24
drm_scanner-eco_ab_spare,hold_slack_ns,0.048214
drm_scanner-eco_ab_spare,max_delays_ns,49.434
drm_scanner-eco_ab_spare,period_ns,9.434
drm_scanner-eco_ab_spare,power_mw,20.7014
drm_scanner-eco_ab_spare,setup_slack_ns,0.330211
drm_scanner-eco_ab_spare,synth_cells,45706
drm_scanner-eco_ab_spare,timed_endpoints,33157
drm_scanner-eco_ab_spare,wire_length_um,2.65795e+06
drm_scanner-eco_abc,bench_cycles,269340
drm_scanner-eco_abc,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_abc,cell_area_um2,1.02545e+06
drm_scanner-eco_abc,core_area_um2,3.94025e+06
drm_scanner-eco_abc,die_area_um2,4.15896e+06
drm_scanner-eco_abc,excepted_endpoints,4800
drm_scanner-eco_abc,exceptions,24
drm_scanner-eco_abc,hold_slack_ns,0.048166
drm_scanner-eco_abc,max_delays_ns,49.434
drm_scanner-eco_abc,period_ns,9.434
drm_scanner-eco_abc,power_mw,20.7154
drm_scanner-eco_abc,setup_slack_ns,0.330241
drm_scanner-eco_abc,synth_cells,49485
drm_scanner-eco_abc,timed_endpoints,33157
drm_scanner-eco_abc,wire_length_um,2.66747e+06
drm_scanner-low_power,bench_cycles,269340
drm_scanner-low_power,bench_trellis_steps_per_kcycle,500
drm_scanner-low_power,cell_area_um2,952558
drm_scanner-low_power,core_area_um2,3.94025e+06
drm_scanner-low_power,die_area_um2,4.15896e+06
drm_scanner-low_power,excepted_endpoints,4812
drm_scanner-low_power,exceptions,24
drm_scanner-low_power,hold_slack_ns,0.050732
drm_scanner-low_power,max_delays_ns,49.434
drm_scanner-low_power,period_ns,9.434
drm_scanner-low_power,power_mw,11.6416
drm_scanner-low_power,setup_slack_ns,0.712689
drm_scanner-low_power,synth_cells,45641
drm_scanner-low_power,timed_endpoints,33225
drm_scanner-low_power,wire_length_um,2.59936e+06
