name,figure,value
drm_scanner,bench_cycles,254796
drm_scanner,bench_trellis_steps_per_kcycle,504
drm_scanner,cell_area_um2,1.00887e+06
drm_scanner,core_area_um2,3.88039e+06
drm_scanner,die_area_um2,4.096e+06
drm_scanner,excepted_endpoints,4796
drm_scanner,exceptions,24
drm_scanner,hold_slack_ns,0.059146
drm_scanner,max_delays_ns,49.434
drm_scanner,period_ns,9.434
drm_scanner,power_mw,20.664
drm_scanner,setup_slack_ns,0.870421
drm_scanner,synth_cells,45646
drm_scanner,timed_endpoints,33240
drm_scanner,wire_length_um,2.70821e+06
