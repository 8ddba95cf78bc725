# vfpu_slot8_lp: the power revision of the eight-lane slot, with eight
# hardened vfpu_lane8_lp partitions. Function, outline, pins and budgets are
# vfpu_slot8's; its power on the same workload is at most 80% of vfpu_slot8's
# 273.33 mW.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 cells of the top's own
related_clocks = [["clk", "axi_clk"]]   # one PLL, rising edges aligned

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_fp32_fma_per_lane_cycle"   # one complex FP32 FMA per lane per cycle
min = 1.0

[[goal]]
figure = "bench_fp16_fma_per_lane_cycle"   # two complex FP16 FMAs per lane per cycle
min = 2.0

[[goal]]
figure = "bench_fp32_fma_per_cycle"        # eight complex FP32 FMAs per cycle over the slot
min = 8.0

[[goal]]
figure = "bench_fp16_fma_per_cycle"        # sixteen complex FP16 FMAs per cycle over the slot
min = 16.0

[[goal]]
figure = "die_area_um2"            # release 2.0's outline: 399.360 x 306.432 um, 1.3:1
max = 122377.0

[[goal]]
figure = "power_mw"                # 20% below vfpu_slot8's 273.33 mW on the workload
max = 218.6

[[goal]]
figure = "workload_ns"             # vfpu_slot8's workload run, 1,401.25 ns
min = 1394.0
max = 1408.5
