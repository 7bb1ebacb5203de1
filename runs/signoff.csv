name,figure,value
nms_tile,bench_full_list_cycles,27042
nms_tile,bench_round_cycles,106
nms_tile,cell_area_um2,6243.04
nms_tile,core_area_um2,8527.03
nms_tile,die_area_um2,8894.38
nms_tile,excepted_endpoints,0
nms_tile,exceptions,2
nms_tile,hold_slack_ns,0.005785
nms_tile,period_ns,0.833
nms_tile,power_mw,22.2642
nms_tile,setup_slack_ns,0.03322
nms_tile,synth_cells,38422
nms_tile,timed_endpoints,28544
nms_tile,wire_length_um,158514
ponderosa_nms,bench_full_list_cycles,27042
ponderosa_nms,bench_round_cycles,106
ponderosa_nms,cell_area_um2,2767.3
ponderosa_nms,core_area_um2,13883.8
ponderosa_nms,die_area_um2,79038.9
ponderosa_nms,excepted_endpoints,292
ponderosa_nms,exceptions,14
ponderosa_nms,hold_slack_ns,0.00705
ponderosa_nms,max_delays_ns,0.833
ponderosa_nms,period_ns,0.833
ponderosa_nms,power_mw,258.346
ponderosa_nms,round_turnaround_cycles,6
ponderosa_nms,setup_slack_ns,0.04229
ponderosa_nms,synth_cells,11552
ponderosa_nms,timed_endpoints,18788
ponderosa_nms,wire_length_um,265713
ponderosa_nms_eco,bench_full_list_cycles,27042
ponderosa_nms_eco,bench_round_cycles,106
ponderosa_nms_eco,cell_area_um2,2737.32
ponderosa_nms_eco,core_area_um2,13883.8
ponderosa_nms_eco,die_area_um2,79038.9
ponderosa_nms_eco,excepted_endpoints,280
ponderosa_nms_eco,exceptions,14
ponderosa_nms_eco,hold_slack_ns,0.007826
ponderosa_nms_eco,max_delays_ns,0.833
ponderosa_nms_eco,period_ns,0.833
ponderosa_nms_eco,power_mw,258.394
ponderosa_nms_eco,round_turnaround_cycles,6
ponderosa_nms_eco,setup_slack_ns,0.04648
ponderosa_nms_eco,synth_cells,11467
ponderosa_nms_eco,timed_endpoints,18626
ponderosa_nms_eco,wire_length_um,259721
