# Detailed placement stage: electrical repair and legal placement

source flow/common.tcl
load_libraries $corner
read_db $out/2_global_place.odb
load_restricted_cells
read_constraints $::env(SDC)
set_parasitic_model
estimate_parasitics -placement

# scan_en is held by case analysis in functional timing, which else keeps
# its thousands of loads on one net.
repair_design -case_ports
detailed_placement
check_placement -verbose

check_constraints
check_macros
check_supplies
estimate_parasitics -placement
report_stage 3_detail_place
save_stage 3_detail_place
