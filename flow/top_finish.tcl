# Slot finishing stage: fill, checks, final DEF, netlist and parasitics

source flow/common.tcl
source flow/corners.tcl
source flow/top_clock.tcl
load_corners
# The routed stage: 5_route, or the ECO stage that ROUTED_STAGE names
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
read_db $out/$routed_stage.odb
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Fill
# Plain fillers of each Vt, as in the lanes. Decaps are left out because
# they could break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies
check_constraints
detailed_route -check_only -output_drc $out/reports/6_final.drc.rpt

save_stage 6_final
write_def $out/final.def
write_verilog $out/final.v

# Sign-off view of the timing, on fresh parasitics
extract_parasitics -for_timing -ext_model_file $rules
update_latency_bounds
write_spef $out/final.spef
foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency -digits 1
}
report_clock_skew -digits 1
report_clock_arrivals 6_final
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_stage 6_final
report_corners 6_final
report_vt_share 6_final
