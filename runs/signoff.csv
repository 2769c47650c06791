name,figure,value
dwc_tile,bench_dw_cycles_per_output,8.9288
dwc_tile,bench_pw_macs_per_cycle,128
dwc_tile,cell_area_um2,1912.31
dwc_tile,core_area_um2,3599.28
dwc_tile,die_area_um2,3733.3
dwc_tile,excepted_endpoints,0
dwc_tile,exceptions,2
dwc_tile,hold_slack_ns,0.010574
dwc_tile,period_ns,0.941
dwc_tile,power_mw,4.56754
dwc_tile,setup_slack_ns,0.047662
dwc_tile,synth_cells,10523
dwc_tile,timed_endpoints,12720
dwc_tile,wire_length_um,63302.3
dwc_tile_1200,bench_dw_cycles_per_output,8.9288
dwc_tile_1200,bench_pw_macs_per_cycle,128
dwc_tile_1200,cell_area_um2,1985.84
dwc_tile_1200,core_area_um2,3599.28
dwc_tile_1200,die_area_um2,3733.3
dwc_tile_1200,excepted_endpoints,0
dwc_tile_1200,exceptions,2
dwc_tile_1200,hold_slack_ns,0.011275
dwc_tile_1200,period_ns,0.833
dwc_tile_1200,power_mw,5.2766
dwc_tile_1200,setup_slack_ns,0.045902
dwc_tile_1200,synth_cells,10837
dwc_tile_1200,timed_endpoints,12720
dwc_tile_1200,wire_length_um,64561.1
dwc_tile_1200lp,bench_dw_cycles_per_output,8.9288
dwc_tile_1200lp,bench_pw_macs_per_cycle,128
dwc_tile_1200lp,cell_area_um2,1935.2
dwc_tile_1200lp,core_area_um2,3599.28
dwc_tile_1200lp,die_area_um2,3733.3
dwc_tile_1200lp,excepted_endpoints,0
dwc_tile_1200lp,exceptions,2
dwc_tile_1200lp,hold_slack_ns,0.009964
dwc_tile_1200lp,period_ns,0.833
dwc_tile_1200lp,power_mw,3.8461
dwc_tile_1200lp,setup_slack_ns,0.026119
dwc_tile_1200lp,synth_cells,10216
dwc_tile_1200lp,timed_endpoints,12814
dwc_tile_1200lp,wire_length_um,61999.2
dwc_tile_eco2,bench_dw_cycles_per_output,8.9288
dwc_tile_eco2,bench_pw_macs_per_cycle,128
dwc_tile_eco2,cell_area_um2,1956.93
dwc_tile_eco2,core_area_um2,3599.28
dwc_tile_eco2,die_area_um2,3733.3
dwc_tile_eco2,excepted_endpoints,0
dwc_tile_eco2,exceptions,2
dwc_tile_eco2,hold_slack_ns,0.010343
dwc_tile_eco2,period_ns,0.941
dwc_tile_eco2,power_mw,4.6245
dwc_tile_eco2,setup_slack_ns,0.04722
dwc_tile_eco2,synth_cells,10523
dwc_tile_eco2,timed_endpoints,12720
dwc_tile_eco2,wire_length_um,63727.3
varna_dwc,bench_dw_cycles_per_output,8.9288
varna_dwc,bench_pw_macs_per_cycle,128
varna_dwc,cell_area_um2,3646.04
varna_dwc,core_area_um2,73448.2
varna_dwc,die_area_um2,74157.5
varna_dwc,excepted_endpoints,758
varna_dwc,exceptions,13
varna_dwc,hold_slack_ns,0.010332
varna_dwc,max_delays_ns,0.941
varna_dwc,period_ns,0.941
varna_dwc,power_mw,113.128
varna_dwc,setup_slack_ns,0.094813
varna_dwc,synth_cells,15090
varna_dwc,timed_endpoints,31844
varna_dwc,wire_length_um,226247
varna_dwc_1200,bench_dw_cycles_per_output,8.9288
varna_dwc_1200,bench_layer_gap_cycles,50
varna_dwc_1200,bench_pw_macs_per_cycle,128
varna_dwc_1200,cell_area_um2,3743.44
varna_dwc_1200,core_area_um2,73448.2
varna_dwc_1200,die_area_um2,74157.5
varna_dwc_1200,excepted_endpoints,766
varna_dwc_1200,exceptions,13
varna_dwc_1200,hold_slack_ns,0.007574
varna_dwc_1200,max_delays_ns,0.833
varna_dwc_1200,period_ns,0.833
varna_dwc_1200,power_mw,129.074
varna_dwc_1200,setup_slack_ns,0.02542
varna_dwc_1200,synth_cells,15105
varna_dwc_1200,timed_endpoints,31867
varna_dwc_1200,wire_length_um,228328
varna_dwc_1200lp,bench_dw_cycles_per_output,8.9288
varna_dwc_1200lp,bench_layer_gap_cycles,50
varna_dwc_1200lp,bench_pw_macs_per_cycle,128
varna_dwc_1200lp,cell_area_um2,3465.37
varna_dwc_1200lp,core_area_um2,73448.2
varna_dwc_1200lp,die_area_um2,74157.5
varna_dwc_1200lp,excepted_endpoints,766
varna_dwc_1200lp,exceptions,13
varna_dwc_1200lp,hold_slack_ns,0.008184
varna_dwc_1200lp,max_delays_ns,0.833
varna_dwc_1200lp,own_cell_power_mw,13.8768
varna_dwc_1200lp,period_ns,0.833
varna_dwc_1200lp,power_mw,114.022
varna_dwc_1200lp,setup_slack_ns,0.011546
varna_dwc_1200lp,synth_cells,12130
varna_dwc_1200lp,timed_endpoints,32095
varna_dwc_1200lp,wire_length_um,212037
varna_dwc_eco1,bench_dw_cycles_per_output,8.9288
varna_dwc_eco1,bench_layer_gap_cycles,95
varna_dwc_eco1,bench_pw_macs_per_cycle,128
varna_dwc_eco1,cell_area_um2,3647.52
varna_dwc_eco1,core_area_um2,73448.2
varna_dwc_eco1,die_area_um2,74157.5
varna_dwc_eco1,excepted_endpoints,760
varna_dwc_eco1,exceptions,13
varna_dwc_eco1,hold_slack_ns,0.010348
varna_dwc_eco1,max_delays_ns,0.941
varna_dwc_eco1,period_ns,0.941
varna_dwc_eco1,power_mw,113.128
varna_dwc_eco1,setup_slack_ns,0.094813
varna_dwc_eco1,synth_cells,15073
varna_dwc_eco1,timed_endpoints,31849
varna_dwc_eco1,wire_length_um,226342
varna_dwc_eco2,bench_dw_cycles_per_output,8.9288
varna_dwc_eco2,bench_layer_gap_cycles,95
varna_dwc_eco2,bench_pw_macs_per_cycle,128
varna_dwc_eco2,cell_area_um2,3694.37
varna_dwc_eco2,core_area_um2,73448.2
varna_dwc_eco2,die_area_um2,74157.5
varna_dwc_eco2,excepted_endpoints,760
varna_dwc_eco2,exceptions,13
varna_dwc_eco2,hold_slack_ns,0.010444
varna_dwc_eco2,max_delays_ns,0.941
varna_dwc_eco2,period_ns,0.941
varna_dwc_eco2,power_mw,113.669
varna_dwc_eco2,setup_slack_ns,0.09611
varna_dwc_eco2,synth_cells,15073
varna_dwc_eco2,timed_endpoints,31849
varna_dwc_eco2,wire_length_um,226970
varna_dwc_eco3,bench_dw_cycles_per_output,8.9288
varna_dwc_eco3,bench_layer_gap_cycles,95
varna_dwc_eco3,bench_pw_macs_per_cycle,128
varna_dwc_eco3,cell_area_um2,3694.37
varna_dwc_eco3,core_area_um2,73448.2
varna_dwc_eco3,die_area_um2,74157.5
varna_dwc_eco3,excepted_endpoints,760
varna_dwc_eco3,exceptions,13
varna_dwc_eco3,hold_slack_ns,0.010484
varna_dwc_eco3,max_delays_ns,0.941
varna_dwc_eco3,period_ns,0.941
varna_dwc_eco3,power_mw,113.669
varna_dwc_eco3,setup_slack_ns,0.09611
varna_dwc_eco3,synth_cells,15112
varna_dwc_eco3,timed_endpoints,31851
varna_dwc_eco3,wire_length_um,227027
