# Flat setup and hold of the whole slot in one mode and corner

source checks/flat_design.tcl

set report $::env(CHECK_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_latency -digits 1 >> $report

set faults {}

# Every register must be clocked, or its paths are left out unseen.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}

# Path from rst_n to issue_stall
# The functional constraints cut its copy against clk and time it against the
# virtual clock slot_ports. The copy must be gone with the cut and come back
# without it, and the virtual clock must time the path. This runs after the
# reports, and the slacks below are read again with the cut restored.
if {$mode eq "func"} {
    set reset_loads [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]
    set stall [get_ports issue_stall]
    set with_cut [llength [find_timing_paths -from [get_clocks clk] -through $reset_loads -to $stall]]
    set virtual_paths [llength [find_timing_paths -from [get_clocks slot_ports] -to $stall]]
    unset_path_exceptions -from [get_clocks clk] -through $reset_loads -to $stall
    set copies [find_timing_paths -from [get_clocks clk] -through $reset_loads -to $stall -path_delay min_max]
    set copy_slacks [lmap path $copies { format %.1f [sta::time_sta_ui [$path slack]] }]
    set_false_path -from [get_clocks clk] -through $reset_loads -to $stall
    if {$with_cut > 0} { lappend faults "rst_n to issue_stall keeps a path against clk" }
    if {[llength $copies] == 0} { lappend faults "the cut of rst_n to issue_stall against clk matches no path" }
    if {$virtual_paths == 0} { lappend faults "rst_n to issue_stall is not timed against slot_ports" }
    puts "rst_n to issue_stall: [llength $copies] copies against clk without the cut (slack $copy_slacks ps), $virtual_paths against slot_ports"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    lappend faults "no timed path was found"
}
if {$setup < 0} { lappend faults [format "setup slack %.1f ps" $setup] }
if {$hold < 0} { lappend faults [format "hold slack %.1f ps" $hold] }

set label [format "flat %s %s (%s parasitics, %d drivers unannotated, %s clocks, %d lanes)" \
    $mode $check_corner $parasitics $unannotated $clocks [llength $lanes]]
puts [format "%s: worst setup %.1f ps (total %.1f ps), worst hold %.1f ps (total %.1f ps)" \
    $label $setup $setup_total $hold $hold_total]
foreach fault $faults { puts "$label: FAIL $fault" }
puts "$label: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
exit [expr {[llength $faults] ? 1 : 0}]
