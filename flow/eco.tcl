# Timing ECO on the routed lane: repair on sign-off's parasitics, then an
# incremental route of what changed

source flow/common.tcl
source flow/corners.tcl
load_corners
read_db $out/5_route.odb
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Parasitics
# Sign-off's own extraction when its folder is given, so that the repair
# sees the slack that sign-off reported.
set spef_dir [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
if {$spef_dir ne ""} {
    read_spef -corner slow $spef_dir/SS.spef
    read_spef -corner fast $spef_dir/FF.spef
} else {
    extract_parasitics -for_timing -ext_model_file $rules
}
report_corners 5_1_eco_before

# Only new and resized cells may move.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -few_cells
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $out/reports/5_1_eco.drc.rpt
puts "5_1_eco: [finish_route] router markers left"
detailed_route -check_only -output_drc $out/reports/5_1_eco.drc.rpt

check_constraints
check_supplies
save_stage 5_1_eco

extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_eco
report_corners 5_1_eco
report_vt_share 5_1_eco
