name,figure,value
vfpu_lane,bench_fp16_fma_per_lane_cycle,2
vfpu_lane,bench_fp32_fma_per_lane_cycle,1
vfpu_lane,cell_area_um2,4792.07
vfpu_lane,core_area_um2,10190.8
vfpu_lane,die_area_um2,10660.1
vfpu_lane,excepted_endpoints,0
vfpu_lane,exceptions,2
vfpu_lane,hold_slack_ns,0.011843
vfpu_lane,period_ns,1.25
vfpu_lane,power_mw,33.1972
vfpu_lane,setup_slack_ns,0.034245
vfpu_lane,synth_cells,36028
vfpu_lane,timed_endpoints,14988
vfpu_lane,wire_length_um,188919
vfpu_slot,bench_fp16_fma_per_lane_cycle,2
vfpu_slot,bench_fp32_fma_per_lane_cycle,1
vfpu_slot,cell_area_um2,1934.63
vfpu_slot,core_area_um2,91761.6
vfpu_slot,die_area_um2,91850.9
vfpu_slot,excepted_endpoints,0
vfpu_slot,exceptions,2
vfpu_slot,hold_slack_ns,0.009368
vfpu_slot,period_ns,1.25
vfpu_slot,power_mw,203.827
vfpu_slot,setup_slack_ns,0.106371
vfpu_slot,synth_cells,6023
vfpu_slot,timed_endpoints,11244
vfpu_slot,wire_length_um,352494
