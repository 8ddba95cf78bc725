# vfpu_slot8: the eight-lane derivative of the slot, with eight vfpu_lane8
# partitions
include = "signoff/vfpu_slot8.limits.toml"
design = "designs/vfpu_slot8.json"
patience = 4

[files]
synth = "build/slot8/top/synth/vfpu_slot.v"
def = "build/slot8/top/final.def"
gds = "build/slot8/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vfpu_slot.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vfpu_slot.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/slot8/src/rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "vfpu_lane"
lef = "build/slot8/lane/abstract/vfpu_lane.lef"
gds = "build/slot8/lane/final.gds"
lib = { slow = "build/slot8/lane/abstract/vfpu_lane_SS.lib", typical = "build/slot8/lane/abstract/vfpu_lane_TT.lib", fast = "build/slot8/lane/abstract/vfpu_lane_FF.lib" }
report = "build/signoff/vfpu_lane8/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties the top's own scan outputs low"

# Structure
[[allow]]
what = "unread_input"
names = ["issue_instr[0]", "issue_instr[1]", "issue_instr[2]", "issue_instr[3]", "issue_instr[4]", "issue_instr[5]", "issue_instr[6]", "issue_instr[7]", "issue_instr[8]"]
reason = "reserved instruction bits, ignored by the issue unit as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every register field lies in byte 0, so write data above bit 7 has nowhere to go"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "byte enables of bytes 1 to 3, which hold no register field"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets an OKAY response; reads and writes of unused addresses are answered, not refused"
