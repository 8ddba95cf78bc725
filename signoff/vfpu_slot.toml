# vfpu_slot: the top level with LANES hardened lanes
include = "signoff/vfpu_slot.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/vfpu_slot.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vfpu_slot.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vfpu_slot.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "vfpu_lane"
lef = "build/lane/abstract/vfpu_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/abstract/vfpu_lane_SS.lib", typical = "build/lane/abstract/vfpu_lane_TT.lib", fast = "build/lane/abstract/vfpu_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties the top's own scan outputs low"
