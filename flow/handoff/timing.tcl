# Worst setup and hold paths, clock insertion and skew of one level, in one
# mode at one corner, on the routed database with its extracted parasitics

source flow/common.tcl
source flow/corners.tcl

set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_REPORT)
foreach path [list $out/6_final.odb $spef $sdc] {
    if {![file readable $path]} {
        puts "Error: input $path is missing"
        exit 1
    }
}
file mkdir [file dirname $report]

set libraries [corner_libraries $corner]
foreach lib $libraries { read_liberty $lib }
read_db $out/6_final.odb

# Parasitics before the constraints, whose port budgets take the mean clock
# arrival of the routed tree
read_spef $spef
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    puts "Error: the parasitic annotation report could not be read"
    exit 1
}
if {$unannotated > 0} {
    puts "Error: $unannotated drivers have no parasitics in $spef"
    exit 1
}
set ::clock_tree_built 1
read_constraints $sdc

set ideal {}
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} { lappend ideal [get_name $clock] }
}
if {[llength $ideal]} {
    puts "Error: clocks $ideal are not propagated"
    exit 1
}

# Constraints as the timer holds them
# The port budgets' reference pins and the stall bounds are computed from
# this layout's clock arrivals at this corner, so they are written out with
# every name and number resolved, for a timer that has none of our scripts.
write_sdc -digits 6 $::env(HANDOFF_WRITTEN_SDC)
set handle [open $::env(HANDOFF_LIBRARY_LIST) w]
puts $handle [join $libraries \n]
close $handle

# Paths
tee -quiet -variable setup_paths {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
tee -quiet -variable hold_paths {report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
foreach {kind text} [list setup $setup_paths hold $hold_paths] {
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        puts "Error: report_checks found no $kind path"
        exit 1
    }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
tee -quiet -variable totals {report_tns -digits 1}
tee -quiet -variable hold_totals {report_tns -min -digits 1}

# Clock network
# The timer's latency and skew reports, which at the top add the tree inside
# each lane from its timing view, and a scan of the arrival at every sink.
# Clock gates are not sinks, and the scan keeps the lanes' clock pins apart.
set internal [expr {[llength [get_cells -quiet -filter "ref_name == vfpu_lane" *]] ? "-include_internal_latency" : ""}]
tee -quiet -variable latency "report_clock_latency $internal -digits 1"
tee -quiet -variable skew_setup "report_clock_skew -setup $internal -digits 1"
tee -quiet -variable skew_hold "report_clock_skew -hold $internal -digits 1"

# Rising-edge latency and skew of each clock from the timer's report
set latencies {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set pattern [string map [list NAME $name] {Clock NAME\nrise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew}]
    if {![regexp $pattern $latency -> low high spread]} {
        puts "Error: report_clock_latency gives no rising latency of $name"
        exit 1
    }
    lappend latencies [list $name $low $high $spread]
}

set sinks {}
set seen {}
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "name == rclk || name == wclk"]
set lane_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == vfpu_lane" *] -filter "name == clk"]
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins $lane_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    set clock_list [get_property $pin clocks]
    if {[llength $clock_list] != 1} continue
    set clock [get_name [lindex $clock_list 0]]
    set source [get_property [lindex [get_property [lindex $clock_list 0] sources] 0] arrival_max_rise]
    set late [expr {[get_property $pin arrival_max_rise] - $source}]
    set early [expr {[get_property $pin arrival_min_rise] - $source}]
    set kind [expr {$pin in $lane_pins ? "lane pins" : ($pin in $macro_pins ? "macro pins" : "registers")}]
    lappend sinks [list $clock $kind $early $late [string map {\\ ""} [get_full_name $pin]]]
}
if {[llength $sinks] == 0} {
    puts "Error: no clock sinks found"
    exit 1
}
set scan {}
foreach group [lsort -unique [lmap row $sinks { lrange $row 0 1 }]] {
    set rows [lsearch -exact -all -inline -index 1 [lsearch -exact -all -inline -index 0 $sinks [lindex $group 0]] [lindex $group 1]]
    set early [lindex [lsort -real -index 2 $rows] 0]
    set first [lindex [lsort -real -index 3 $rows] 0]
    set last [lindex [lsort -real -index 3 -decreasing $rows] 0]
    lappend scan [list {*}$group [llength $rows] [lindex $early 2] [lindex $first 3] [lindex $last 3] \
        [expr {[lindex $last 3] - [lindex $first 3]}] [lindex $first 4] [lindex $last 4]]
}

# Report
set handle [open $report w]
puts $handle "$design timing, mode $mode, corner $corner"
puts $handle ""
if {$design eq "vfpu_slot"} {
    puts $handle "Top-level view: the lanes are hard macros timed by their Liberty views at this corner, so"
    puts $handle "paths inside the lanes are in the lane's own report."
}
puts $handle "The register file macro (fakeregfile_64x64) has a typical Liberty view only, which is used at"
puts $handle "every corner, so paths through the macros are estimates at SS and FF."
puts $handle ""
puts $handle "Database:    $out/6_final.odb"
puts $handle "Parasitics:  $spef (extracted, $unannotated drivers unannotated)"
puts $handle "Constraints: $sdc"
puts $handle "Libraries:"
foreach lib $libraries { puts $handle "  $lib" }
puts $handle ""
puts $handle [format "Worst setup slack %.3f ps, worst hold slack %.3f ps" $setup $hold]
puts $handle "Setup [string trim $totals]"
puts $handle "Hold [string trim $hold_totals]"
puts $handle ""
puts $handle "Clock arrival at every sink, from the clock's source pin (ps). Insertion and skew are taken"
puts $handle "from the late arrivals, the earliest early arrival is given beside them."
if {$design eq "vfpu_slot"} {
    puts $handle "A lane's clock pin is its arrival at the pin, without the tree inside the lane, which"
    puts $handle "report_clock_latency -include_internal_latency below adds from the lane's timing view."
}
puts $handle [format "%-8s %-11s %6s %8s %8s %8s %8s  %s" clock sinks count "early" "min late" "max late" "skew" "sinks of min and max late arrival"]
foreach row $scan {
    lassign $row clock kind count early first_late last_late skew first last
    puts $handle [format "%-8s %-11s %6d %8.1f %8.1f %8.1f %8.1f  %s, %s" $clock $kind $count $early $first_late $last_late $skew $first $last]
}
puts $handle ""
puts $handle "Rising-edge latency of every clock from report_clock_latency $internal, early derate at the"
puts $handle "minimum and late derate at the maximum, so the skew holds their difference too (ps)"
puts $handle [format "%-8s %8s %8s %8s" clock min max skew]
foreach row $latencies { puts $handle [format "%-8s %8.1f %8.1f %8.1f" {*}$row] }
puts $handle ""
puts $handle "### report_clock_latency $internal"
puts $handle $latency
puts $handle "### report_clock_skew -setup $internal"
puts $handle $skew_setup
puts $handle "### report_clock_skew -hold $internal"
puts $handle $skew_hold
puts $handle "### Worst setup path of each group"
puts $handle $setup_paths
puts $handle "### Worst hold path of each group"
puts $handle $hold_paths
puts $handle "### Parasitic annotation"
puts $handle $annotation
close $handle

puts [format "handoff timing %s %s %s: worst setup %.1f ps, worst hold %.1f ps" $design $mode $corner $setup $hold]
foreach row $latencies {
    puts [format "handoff latency %s %s %s %s: %.1f to %.1f ps, skew %.1f ps" $design $mode $corner {*}$row]
}
foreach row $scan {
    lassign $row clock kind count early first_late last_late skew
    puts [format "handoff clock %s %s %s %s %s: %d, insertion %.1f to %.1f ps, skew %.1f ps" \
        $design $mode $corner $clock $kind $count $first_late $last_late $skew]
}
