name,figure,value
cls_slice-a0,bench_latency_cycles,19
cls_slice-a0,bench_lookups_per_cycle,4
cls_slice-a0,cell_area_um2,4301.6
cls_slice-a0,core_area_um2,22088
cls_slice-a0,die_area_um2,22140
cls_slice-a0,excepted_endpoints,520
cls_slice-a0,exceptions,12
cls_slice-a0,hold_slack_ns,0.003162
cls_slice-a0,max_delays_ns,0.941
cls_slice-a0,period_ns,0.941
cls_slice-a0,power_mw,53.1706
cls_slice-a0,setup_slack_ns,0.00099
cls_slice-a0,synth_cells,25812
cls_slice-a0,timed_endpoints,20618
cls_slice-a0,wire_length_um,311923
cls_slice-b0,bench_latency_cycles,19
cls_slice-b0,bench_lookups_per_cycle,4
cls_slice-b0,cell_area_um2,4311.87
cls_slice-b0,core_area_um2,20982.1
cls_slice-b0,die_area_um2,21033
cls_slice-b0,excepted_endpoints,520
cls_slice-b0,exceptions,12
cls_slice-b0,hold_slack_ns,0.00646
cls_slice-b0,max_delays_ns,0.941
cls_slice-b0,period_ns,0.941
cls_slice-b0,power_mw,53.0297
cls_slice-b0,setup_slack_ns,0.000853
cls_slice-b0,synth_cells,25812
cls_slice-b0,timed_endpoints,20618
cls_slice-b0,wire_length_um,290030
spurix_cls-a0,bench_latency_cycles,19
spurix_cls-a0,bench_lookups_per_cycle,4
spurix_cls-a0,cell_area_um2,3357.98
spurix_cls-a0,core_area_um2,254207
spurix_cls-a0,die_area_um2,254704
spurix_cls-a0,excepted_endpoints,546
spurix_cls-a0,exceptions,18
spurix_cls-a0,hold_slack_ns,0.002363
spurix_cls-a0,max_delays_ns,0.941
spurix_cls-a0,period_ns,0.941
spurix_cls-a0,power_mw,334.958
spurix_cls-a0,setup_slack_ns,0.005134
spurix_cls-a0,synth_cells,14524
spurix_cls-a0,timed_endpoints,14870
spurix_cls-a0,wire_length_um,610650
spurix_cls-b0,bench_latency_cycles,19
spurix_cls-b0,bench_lookups_per_cycle,4
spurix_cls-b0,cell_area_um2,3299.24
spurix_cls-b0,core_area_um2,246853
spurix_cls-b0,die_area_um2,247343
spurix_cls-b0,excepted_endpoints,546
spurix_cls-b0,exceptions,18
spurix_cls-b0,hold_slack_ns,0.006035
spurix_cls-b0,max_delays_ns,0.941
spurix_cls-b0,period_ns,0.941
spurix_cls-b0,power_mw,333.775
spurix_cls-b0,setup_slack_ns,0.005281
spurix_cls-b0,synth_cells,14524
spurix_cls-b0,timed_endpoints,14870
spurix_cls-b0,wire_length_um,610724
