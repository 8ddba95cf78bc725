# Clock insertion delay and skew over every flop of the flat slot, and the split between the levels

source checks/flat_design.tcl

set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set top_limit $::env(CHECK_TOP_TREE_LIMIT)
set lane_limit $::env(CHECK_LANE_TREE_LIMIT)
set faults {}

if {$clocks ne "propagated"} {
    puts "Error: clock tree check needs propagated clocks, and this database has no tree"
    exit 1
}

# Late arrival at each sink, counted from the clock's own pin
# Clock gates pass the clock on and are not sinks. Macro clock pins are
# sinks of the tree like the flops beside them.
set sinks {}
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] -filter "name == rclk || name == wclk"]
set seen {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    set clock_list [get_property $pin clocks]
    if {[llength $clock_list] != 1} {
        lappend faults "[get_full_name $pin] has [llength $clock_list] clocks"
        continue
    }
    set clock [get_name [lindex $clock_list 0]]
    set source [get_property [get_ports $clock] arrival_max_rise]
    set arrival [expr {[get_property $pin arrival_max_rise] - $source}]
    set name [string map {\\ ""} [get_full_name $pin]]
    set level top
    regexp {^(g_lane\[[0-9]+\]\.u_lane)/} $name -> level
    lappend sinks [list $clock $level $arrival $name]
}
if {[llength $sinks] == 0} {
    puts "Error: no clock sinks found"
    exit 1
}

proc spread {rows} {
    set times [lmap row $rows { lindex $row 2 }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# Insertion and skew by clock, then over both clocks
set prefix "clock tree $check_corner"
puts "$prefix: $parasitics parasitics, arrivals counted from each clock's pin"
puts [format "%s: %-20s %7s %9s %9s %9s" $prefix "sinks" "count" "min ps" "max ps" "skew ps"]
set clock_names [lsort -unique [lmap row $sinks { lindex $row 0 }]]
foreach group [concat $clock_names all] {
    set rows [expr {$group eq "all" ? $sinks : [lsearch -exact -all -inline -index 0 $sinks $group]}]
    lassign [spread $rows] early late count
    puts [format "%s: %-20s %7d %9.1f %9.1f %9.1f" $prefix $group $count $early $late [expr {$late - $early}]]
    if {$late > $insertion_limit} {
        set worst [lindex [lsort -real -index 2 -decreasing $rows] 0 3]
        lappend faults [format "insertion of %s %.1f ps over %s ps, at %s" $group $late $insertion_limit $worst]
    }
}
lassign [spread $sinks] early late
if {$late - $early > $skew_limit} {
    lappend faults [format "skew over all sinks %.1f ps over %s ps" [expr {$late - $early}] $skew_limit]
}

# Split at each lane's clock pin
puts [format "%s: %-20s %9s %9s %9s" $prefix "lane" "pin ps" "inside ps" "total ps"]
foreach lane $lanes {
    set name [string map {\\ ""} [get_full_name $lane]]
    set pin [get_pins -of_objects $lane -filter "name == clk"]
    set at_pin [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports clk] arrival_max_rise]}]
    set rows [lsearch -exact -all -inline -index 1 $sinks $name]
    if {[llength $rows] == 0} {
        lappend faults "$name has no clocked sinks"
        continue
    }
    lassign [spread $rows] early late
    puts [format "%s: %-20s %9.1f %9.1f %9.1f" $prefix $name $at_pin [expr {$late - $at_pin}] $late]
    if {$at_pin > $top_limit} {
        lappend faults [format "%s clock pin at %.1f ps, over the top's %s ps" $name $at_pin $top_limit]
    }
    if {$late - $at_pin > $lane_limit} {
        lappend faults [format "%s tree %.1f ps, over the lane's %s ps" $name [expr {$late - $at_pin}] $lane_limit]
    }
}

foreach fault $faults { puts "$prefix: FAIL $fault" }
puts "$prefix: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
exit [expr {[llength $faults] ? 1 : 0}]
