# Routed lane of the derivative: repair of the scan_en tree's slews
# The timer gives a net under case analysis no slew, so the routing stage
# never sees the scan_en tree, and on the wider lane its branches to the
# clock gates' SE pins come out over the slew limit at SS. With the case
# lifted for one round, repair buffers those branches and routes them again.
# Hold is left out, because no mode times a path from scan_en.

source flow/common.tcl
source flow/corners.tcl
load_corners
read_db $out/5_route.odb
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

unset_case_analysis [get_ports scan_en]
repair_routed_timing -skip_hold -rounds 1 -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $rules] -design_args -case_ports
set_case_analysis 0 [get_ports scan_en]
puts "5_1_eco: [finish_route] router markers left"
detailed_route -check_only -output_drc $out/reports/5_1_eco.drc.rpt

check_constraints
check_supplies
save_stage 5_1_eco

extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_eco
report_corners 5_1_eco
report_vt_share 5_1_eco
