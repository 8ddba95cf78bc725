# Routing stage: global route, repair on its wires, detailed route, repair
# on extracted wires

source flow/common.tcl
source flow/corners.tcl
load_corners
read_db $out/4_cts.odb
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Global route
# The channels in front of the macro pins carry the read addresses and the
# write data of all three copies, so congestion is reported for a look at
# that corner between runs.
file mkdir $out/reports
global_route -congestion_report_file $out/reports/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_global_route

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/reports/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_global_repair

# Detailed route
detailed_route -output_drc $out/reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules]
puts "5_route: [finish_route] router markers left"
detailed_route -check_only -output_drc $out/reports/5_route.drc.rpt

# The database is written before the last extraction, which drops the
# router's patches.
check_constraints
check_supplies
save_stage 5_route

extract_parasitics -for_timing -ext_model_file $rules
report_clock_latency -digits 1
report_clock_skew -digits 1
report_stage 5_route
report_corners 5_route
report_vt_share 5_route
