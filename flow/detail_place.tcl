# Detailed placement stage: electrical repair and legal placement

source flow/common.tcl
load_libraries $corner
read_db $out/2_global_place.odb
load_restricted_cells
read_constraints $::env(SDC)
set_parasitic_model
estimate_parasitics -placement

# Channels
# Every synthesized cell now stands legally in the strip. The channel
# blockages turn soft, so repair can buffer the long nets across them.
foreach blockage [[ord::get_db_block] getBlockages] { $blockage setSoft }

# Port buffers
# Every port that switches gets its own buffer, so a lane's timing view
# does not depend on the top's load, and the macro that drives b_out sees
# only a short wire.
buffer_ports

# scan_en is held by case analysis in functional timing, which else keeps
# its thousands of loads on one net.
repair_design -case_ports
detailed_placement

# Setup repair
# Cells are sized and buffered where they stand. Repair would else move top
# registers out of the strip into the channels.
repair_timing -setup -skip_cell_moves
detailed_placement
check_placement -verbose

check_constraints
check_macros
check_supplies
estimate_parasitics -placement
report_stage 3_detail_place
save_stage 3_detail_place
