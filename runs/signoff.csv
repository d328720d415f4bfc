name,figure,value
drm_scanner,bench_cycles,254796
drm_scanner,bench_trellis_steps_per_kcycle,500
drm_scanner,cell_area_um2,1.00586e+06
drm_scanner,core_area_um2,3.94025e+06
drm_scanner,die_area_um2,4.15896e+06
drm_scanner,excepted_endpoints,4792
drm_scanner,exceptions,24
drm_scanner,hold_slack_ns,0.050283
drm_scanner,max_delays_ns,49.434
drm_scanner,period_ns,9.434
drm_scanner,power_mw,20.3924
drm_scanner,setup_slack_ns,0.877205
drm_scanner,synth_cells,45894
drm_scanner,timed_endpoints,33236
drm_scanner,wire_length_um,2.68132e+06
drm_scanner-eco_a,bench_cycles,254796
drm_scanner-eco_a,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_a,cell_area_um2,996019
drm_scanner-eco_a,core_area_um2,3.94025e+06
drm_scanner-eco_a,die_area_um2,4.15896e+06
drm_scanner-eco_a,excepted_endpoints,4780
drm_scanner-eco_a,exceptions,24
drm_scanner-eco_a,hold_slack_ns,0.050283
drm_scanner-eco_a,max_delays_ns,49.434
drm_scanner-eco_a,period_ns,9.434
drm_scanner-eco_a,power_mw,20.3903
drm_scanner-eco_a,setup_slack_ns,0.998992
drm_scanner-eco_a,synth_cells,45159
drm_scanner-eco_a,timed_endpoints,33134
drm_scanner-eco_a,wire_length_um,2.60753e+06
drm_scanner-eco_ab,bench_cycles,254796
drm_scanner-eco_ab,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_ab,cell_area_um2,997218
drm_scanner-eco_ab,core_area_um2,3.94025e+06
drm_scanner-eco_ab,die_area_um2,4.15896e+06
drm_scanner-eco_ab,excepted_endpoints,4802
drm_scanner-eco_ab,exceptions,24
drm_scanner-eco_ab,hold_slack_ns,0.053522
drm_scanner-eco_ab,max_delays_ns,49.434
drm_scanner-eco_ab,period_ns,9.434
drm_scanner-eco_ab,power_mw,20.4612
drm_scanner-eco_ab,setup_slack_ns,0.999101
drm_scanner-eco_ab,synth_cells,45169
drm_scanner-eco_ab,timed_endpoints,33200
drm_scanner-eco_ab,wire_length_um,2.6188e+06
drm_scanner-eco_ab_spare,bench_cycles,254796
drm_scanner-eco_ab_spare,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_ab_spare,cell_area_um2,1.02053e+06
drm_scanner-eco_ab_spare,core_area_um2,3.94025e+06
drm_scanner-eco_ab_spare,die_area_um2,4.15896e+06
drm_scanner-eco_ab_spare,excepted_endpoints,4802
drm_scanner-eco_ab_spare,exceptions,24
drm_scanner-eco_ab_spare,hold_slack_ns,0.052951
drm_scanner-eco_ab_spare,max_delays_ns,49.434
drm_scanner-eco_ab_spare,period_ns,9.434
drm_scanner-eco_ab_spare,power_mw,20.465
drm_scanner-eco_ab_spare,setup_slack_ns,0.9966
drm_scanner-eco_ab_spare,synth_cells,45169
drm_scanner-eco_ab_spare,timed_endpoints,33200
drm_scanner-eco_ab_spare,wire_length_um,2.63153e+06
drm_scanner-eco_abc,bench_cycles,254796
drm_scanner-eco_abc,bench_trellis_steps_per_kcycle,500
drm_scanner-eco_abc,cell_area_um2,1.02053e+06
drm_scanner-eco_abc,core_area_um2,3.94025e+06
drm_scanner-eco_abc,die_area_um2,4.15896e+06
drm_scanner-eco_abc,excepted_endpoints,4802
drm_scanner-eco_abc,exceptions,24
drm_scanner-eco_abc,hold_slack_ns,0.052936
drm_scanner-eco_abc,max_delays_ns,49.434
drm_scanner-eco_abc,period_ns,9.434
drm_scanner-eco_abc,power_mw,20.477
drm_scanner-eco_abc,setup_slack_ns,0.692578
drm_scanner-eco_abc,synth_cells,48926
drm_scanner-eco_abc,timed_endpoints,33200
drm_scanner-eco_abc,wire_length_um,2.64081e+06
drm_scanner-low_power,bench_cycles,254796
drm_scanner-low_power,bench_trellis_steps_per_kcycle,500
drm_scanner-low_power,cell_area_um2,954409
drm_scanner-low_power,core_area_um2,3.94025e+06
drm_scanner-low_power,die_area_um2,4.15896e+06
drm_scanner-low_power,excepted_endpoints,4812
drm_scanner-low_power,exceptions,24
drm_scanner-low_power,hold_slack_ns,0.045109
drm_scanner-low_power,max_delays_ns,49.434
drm_scanner-low_power,period_ns,9.434
drm_scanner-low_power,power_mw,11.6856
drm_scanner-low_power,setup_slack_ns,0.59691
drm_scanner-low_power,synth_cells,45135
drm_scanner-low_power,timed_endpoints,33267
drm_scanner-low_power,wire_length_um,2.58402e+06
