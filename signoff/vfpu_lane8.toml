# vfpu_lane8: the lane partition of the eight-lane slot, laid out again from
# release 1.0's lane netlist and signed off alone before vfpu_slot8
include = "signoff/vfpu_lane8.limits.toml"
design = "designs/vfpu_lane8.json"
patience = 3

[files]
synth = "build/lane/synth/vfpu_lane.v"
def = "build/slot8/lane/final.def"
gds = "build/slot8/lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vfpu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vfpu_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/slot8/src/rtl/macro_models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties the scan outputs low"

# Port budgets
# Every lane port is registered on the top side, so 60% of the period lies
# outside the lane: the top's 50% and the 10% kept between the levels for
# clock offset and OCV.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
