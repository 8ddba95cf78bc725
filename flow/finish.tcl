# Finishing stage: fill, checks, final DEF, netlist and parasitics

source flow/common.tcl
source flow/corners.tcl
load_corners
read_db $out/$::env(ROUTED_STAGE).odb
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Fill
# Plain fillers only, of each Vt, since a gap takes the implant of its
# neighbours. They carry no metal but the rails, so they can go in after
# routing, where decaps could break spacing to the wires.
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
write_spef $out/final.spef
report_clock_latency -digits 1
report_clock_skew -digits 1
report_stage 6_final
report_corners 6_final
report_vt_share 6_final
