# vfpu_lane8_lp: the lane partition of vfpu_slot8_lp, the power revision of
# the eight-lane slot. Function, outline, pins and clocks are vfpu_lane8's;
# its power on the same workload leaves the slot within its limit.
# Port budgets of the partition are derived by the project from the top's and
# are not part of this file.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 lane cells

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "die_area_um2"            # release 2.0's lane outline: 173.664 x 61.560 um
max = 10690.8

[[goal]]
figure = "power_mw"                # vfpu_slot8_lp's limit less the top's 6.9 mW, by eight
max = 26.4

[[goal]]
figure = "workload_ns"             # vfpu_lane8's workload run, 1,401.25 ns
min = 1394.0
max = 1408.5
