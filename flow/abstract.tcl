# Lane abstract for the top: LEF, and one timing view for the corner in CORNER
# Each corner runs in a session of its own. With several corners loaded the
# fast view takes the slow clock-to-output and hides hold at the top.

source flow/common.tcl
load_libraries $corner
read_db $out/$::env(ABSTRACT_STAGE).odb
set views $out/abstract
file mkdir $views

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

read_constraints $::env(ABSTRACT_SDC)
set_parasitic_model
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
