# vfpu_lane: the lane partition, signed off alone before the top
include = "signoff/vfpu_lane.limits.toml"
design = "designs/vfpu_lane.json"
patience = 3

[files]
synth = "build/lane/synth/vfpu_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vfpu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vfpu_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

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
