name,figure,value
psc,bench_bind_cycles,12.32
psc,bench_cycles,23325
psc,bench_idle_end_ns,14186.2
psc,bench_idle_start_ns,11843.7
psc,bench_lanes,6
psc,bench_sustained_end_ns,11843.7
psc,bench_sustained_start_ns,3575.6
psc,cell_area_um2,7878.59
psc,core_area_um2,37774
psc,die_area_um2,38909.6
psc,excepted_endpoints,767
psc,exceptions,20
psc,hold_slack_ns,0.00868
psc,max_delays_ns,1.387
psc,period_ns,0.937
psc,power_mw,113.981
psc,setup_slack_ns,0.049947
psc,synth_cells,46466
psc,timed_endpoints,33522
psc,wire_length_um,634159
psc-busy,bench_bind_cycles,11
psc-busy,bench_cycles,22856
psc-busy,bench_idle_end_ns,12629.9
psc-busy,bench_idle_start_ns,10547.4
psc-busy,bench_lanes,6
psc-busy,bench_sustained_end_ns,10547.4
psc-busy,bench_sustained_start_ns,3198.7
psc-busy,cell_area_um2,8495.91
psc-busy,core_area_um2,28689.3
psc-busy,die_area_um2,30985.6
psc-busy,excepted_endpoints,767
psc-busy,exceptions,20
psc-busy,hold_slack_ns,0.012605
psc-busy,max_delays_ns,1.283
psc-busy,period_ns,0.833
psc-busy,power_mw,126.572
psc-busy,setup_slack_ns,0.022193
psc-busy,synth_cells,46919
psc-busy,timed_endpoints,33610
psc-busy,wire_length_um,649352
psc-compact,bench_bind_cycles,12.32
psc-compact,bench_cycles,23325
psc-compact,bench_idle_end_ns,14186.2
psc-compact,bench_idle_start_ns,11843.7
psc-compact,bench_lanes,6
psc-compact,bench_sustained_end_ns,11843.7
psc-compact,bench_sustained_start_ns,3575.6
psc-compact,cell_area_um2,8076.04
psc-compact,core_area_um2,28689.3
psc-compact,die_area_um2,30985.6
psc-compact,excepted_endpoints,767
psc-compact,exceptions,20
psc-compact,hold_slack_ns,0.012261
psc-compact,max_delays_ns,1.387
psc-compact,period_ns,0.937
psc-compact,power_mw,114.3
psc-compact,setup_slack_ns,0.055061
psc-compact,synth_cells,46466
psc-compact,timed_endpoints,33522
psc-compact,wire_length_um,631416
psc-fast,bench_bind_cycles,12.32
psc-fast,bench_cycles,23428
psc-fast,bench_idle_end_ns,12627.4
psc-fast,bench_idle_start_ns,10544.9
psc-fast,bench_lanes,6
psc-fast,bench_sustained_end_ns,10544.9
psc-fast,bench_sustained_start_ns,3194.6
psc-fast,cell_area_um2,8251.52
psc-fast,core_area_um2,28689.3
psc-fast,die_area_um2,30985.6
psc-fast,excepted_endpoints,767
psc-fast,exceptions,20
psc-fast,hold_slack_ns,0.012535
psc-fast,max_delays_ns,1.283
psc-fast,period_ns,0.833
psc-fast,power_mw,125.539
psc-fast,setup_slack_ns,0.029435
psc-fast,synth_cells,46448
psc-fast,timed_endpoints,33574
psc-fast,wire_length_um,658941
psc-fix,bench_bind_cycles,11
psc-fix,bench_cycles,22856
psc-fix,bench_idle_end_ns,12629.9
psc-fix,bench_idle_start_ns,10547.4
psc-fix,bench_lanes,6
psc-fix,bench_sustained_end_ns,10547.4
psc-fix,bench_sustained_start_ns,3198.7
psc-fix,cell_area_um2,8495.91
psc-fix,core_area_um2,28689.3
psc-fix,die_area_um2,30985.6
psc-fix,excepted_endpoints,767
psc-fix,exceptions,20
psc-fix,hold_slack_ns,0.012605
psc-fix,max_delays_ns,1.283
psc-fix,period_ns,0.833
psc-fix,power_mw,126.572
psc-fix,setup_slack_ns,0.022193
psc-fix,synth_cells,46971
psc-fix,timed_endpoints,33610
psc-fix,wire_length_um,649302
psc-spare,bench_bind_cycles,12.32
psc-spare,bench_cycles,23428
psc-spare,bench_idle_end_ns,12627.4
psc-spare,bench_idle_start_ns,10544.9
psc-spare,bench_lanes,6
psc-spare,bench_sustained_end_ns,10544.9
psc-spare,bench_sustained_start_ns,3194.6
psc-spare,cell_area_um2,8367.7
psc-spare,core_area_um2,28689.3
psc-spare,die_area_um2,30985.6
psc-spare,excepted_endpoints,767
psc-spare,exceptions,20
psc-spare,hold_slack_ns,0.012535
psc-spare,max_delays_ns,1.283
psc-spare,period_ns,0.833
psc-spare,power_mw,125.543
psc-spare,setup_slack_ns,0.029418
psc-spare,synth_cells,46448
psc-spare,timed_endpoints,33574
psc-spare,wire_length_um,659638
psc-status,bench_bind_cycles,12.32
psc-status,bench_cycles,23325
psc-status,bench_idle_end_ns,14186.2
psc-status,bench_idle_start_ns,11843.7
psc-status,bench_lanes,6
psc-status,bench_sustained_end_ns,11843.7
psc-status,bench_sustained_start_ns,3575.6
psc-status,cell_area_um2,8080.83
psc-status,core_area_um2,28689.3
psc-status,die_area_um2,30985.6
psc-status,excepted_endpoints,767
psc-status,exceptions,20
psc-status,hold_slack_ns,0.012261
psc-status,max_delays_ns,1.387
psc-status,period_ns,0.937
psc-status,power_mw,114.306
psc-status,setup_slack_ns,0.055057
psc-status,synth_cells,46449
psc-status,timed_endpoints,33522
psc-status,wire_length_um,633284
