# Worst slack of one level in one mode and corner with the constraints as
# handed off, on the routed database and its extracted parasitics

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
foreach path [list $out/6_final.odb $spef $sdc] {
    if {![file readable $path]} {
        puts "Error: input $path is missing"
        exit 1
    }
}

foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $out/6_final.odb
read_spef $spef
read_constraints $sdc

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff read back %s: setup %.3f ps, hold %.3f ps" $sdc $setup $hold]
