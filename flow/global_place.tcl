# Global placement stage, with the scan chains stitched after a first pass

source flow/common.tcl
load_libraries $corner
read_db $out/1_floorplan.odb
load_restricted_cells
read_constraints $::env(SDC)
set_parasitic_model

global_placement -density $::env(PLACE_DENSITY) -skip_routability
source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# Legal placement while the channel blockages are still hard
detailed_placement

check_constraints
check_macros
check_supplies
estimate_parasitics -placement
report_stage 2_global_place
save_stage 2_global_place
