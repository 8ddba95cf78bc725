# vfpu_lane8: the lane partition of the eight-lane slot vfpu_slot8. The same
# vfpu_lane RTL as vfpu_lane, hardened again with an outline for eight lanes.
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
figure = "die_area_um2"            # outline at RTL freeze: 173.664 x 61.560 um, 52% utilization
max = 10690.8
