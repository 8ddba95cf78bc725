# Routed views of a level (the lane for the top, the slot for the chip):
# LEF, and the timing view of CORNER
# One corner a session, because with several loaded the fast view takes
# the slow clock-to-output and hides hold at the top.

source flow/common.tcl
source flow/corners.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $out/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The views' SDC has no port drivers, whose delay a timing model would count
# into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
