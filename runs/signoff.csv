name,figure,value
vfpu_lane,bench_fp16_fma_per_lane_cycle,2
vfpu_lane,bench_fp32_fma_per_lane_cycle,1
vfpu_lane,cell_area_um2,4842.81
vfpu_lane,core_area_um2,10187
vfpu_lane,die_area_um2,10656.1
vfpu_lane,excepted_endpoints,0
vfpu_lane,exceptions,2
vfpu_lane,hold_slack_ns,0.0136
vfpu_lane,period_ns,1.25
vfpu_lane,power_mw,33.3795
vfpu_lane,setup_slack_ns,0.035691
vfpu_lane,synth_cells,35813
vfpu_lane,timed_endpoints,15016
vfpu_lane,wire_length_um,190456
vfpu_lane8,bench_fp16_fma_per_cycle,16
vfpu_lane8,bench_fp16_fma_per_lane_cycle,2
vfpu_lane8,bench_fp32_fma_per_cycle,8
vfpu_lane8,bench_fp32_fma_per_lane_cycle,1
vfpu_lane8,cell_area_um2,4817.98
vfpu_lane8,core_area_um2,10187.3
vfpu_lane8,die_area_um2,10690.8
vfpu_lane8,excepted_endpoints,0
vfpu_lane8,exceptions,2
vfpu_lane8,hold_slack_ns,0.012992
vfpu_lane8,period_ns,1.25
vfpu_lane8,power_mw,33.2955
vfpu_lane8,setup_slack_ns,0.037217
vfpu_lane8,synth_cells,35813
vfpu_lane8,timed_endpoints,15016
vfpu_lane8,wire_length_um,195183
vfpu_slot,bench_fp16_fma_per_lane_cycle,2
vfpu_slot,bench_fp32_fma_per_lane_cycle,1
vfpu_slot,cell_area_um2,1806.08
vfpu_slot,core_area_um2,91761.6
vfpu_slot,die_area_um2,91850.9
vfpu_slot,excepted_endpoints,3
vfpu_slot,exceptions,5
vfpu_slot,hold_slack_ns,0.01266
vfpu_slot,max_delays_ns,1.69538
vfpu_slot,period_ns,1.25
vfpu_slot,power_mw,204.722
vfpu_slot,setup_slack_ns,0.022357
vfpu_slot,synth_cells,6114
vfpu_slot,timed_endpoints,11256
vfpu_slot,wire_length_um,342806
vfpu_slot8,bench_fp16_fma_per_cycle,16
vfpu_slot8,bench_fp16_fma_per_lane_cycle,2
vfpu_slot8,bench_fp32_fma_per_cycle,8
vfpu_slot8,bench_fp32_fma_per_lane_cycle,1
vfpu_slot8,cell_area_um2,2992.5
vfpu_slot8,core_area_um2,122267
vfpu_slot8,die_area_um2,122377
vfpu_slot8,excepted_endpoints,3
vfpu_slot8,exceptions,5
vfpu_slot8,hold_slack_ns,0.010832
vfpu_slot8,max_delays_ns,1.72271
vfpu_slot8,period_ns,1.25
vfpu_slot8,power_mw,273.333
vfpu_slot8,setup_slack_ns,0.027259
vfpu_slot8,synth_cells,8487
vfpu_slot8,timed_endpoints,14860
vfpu_slot8,wire_length_um,529284
vfpu_slot_eco,bench_fp16_fma_per_lane_cycle,2
vfpu_slot_eco,bench_fp32_fma_per_lane_cycle,1
vfpu_slot_eco,cell_area_um2,1808.28
vfpu_slot_eco,core_area_um2,91761.6
vfpu_slot_eco,die_area_um2,91850.9
vfpu_slot_eco,excepted_endpoints,3
vfpu_slot_eco,exceptions,5
vfpu_slot_eco,hold_slack_ns,0.00679
vfpu_slot_eco,max_delays_ns,1.69334
vfpu_slot_eco,period_ns,1.25
vfpu_slot_eco,power_mw,204.722
vfpu_slot_eco,setup_slack_ns,0.022357
vfpu_slot_eco,synth_cells,6111
vfpu_slot_eco,timed_endpoints,11256
vfpu_slot_eco,wire_length_um,343147
