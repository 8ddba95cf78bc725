# Worst slack of one level in one mode and corner, read by a plain timer
# from the hand-off's files and the kit's Liberty alone

set roots [list [file normalize $::env(HANDOFF_KIT)] [file normalize $::env(HANDOFF_DIR)]]
proc inside {path roots} {
    foreach root $roots {
        if {[string first $root/ [file normalize $path]] == 0} { return 1 }
    }
    return 0
}

set libraries $::env(HANDOFF_LIBRARIES)
foreach path [concat $libraries [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]] {
    if {![file readable $path]} {
        puts "Error: $path is missing"
        exit 1
    }
    if {![inside $path $roots]} {
        puts "Error: $path lies outside the kit's Liberty folder and the hand-off"
        exit 1
    }
}

puts "clean: libraries"
foreach lib $libraries { read_liberty $lib }

puts "clean: netlist"
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

puts "clean: parasitics"
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

puts "clean: constraints"
read_sdc $::env(HANDOFF_SDC)

puts "clean: timing"
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "clean slack: setup %.3f ps, hold %.3f ps" $setup $hold]

# Two ways in which this timer differs from the flow's, measured so that a
# difference in slack can be put down to them. A clock gate whose test
# enable is held by case analysis passes only the falling clock edge here,
# because the timer then disables the gate's unconditional arc, which alone
# carries the rise. An output delay with a reference pin is timed from that
# pin's late clock arrival at capture, where the flow's timer takes the
# early one.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set falling_only 0
foreach gate $gates {
    set input [get_pins -of_objects $gate -filter "name == CLK"]
    set output [get_pins -of_objects $gate -filter "name == GCLK"]
    if {[get_property $input arrival_max_rise] ne "-INF" && [get_property $output arrival_max_rise] eq "-INF"} {
        incr falling_only
    }
}
puts [format "clean timer: %d of %d clock gates pass the falling clock edge only" $falling_only [llength $gates]]

# A path end is read out before any property query, which may update the
# timing and leave the end behind.
set captures {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1] {
    set clock_path [$end target_clk_path]
    if {[$end is_output_delay] && $clock_path ne "NULL"} {
        lappend captures [list [$clock_path pin] [sta::time_sta_ui [$end target_clk_delay]]]
    }
}
set late_reference 0.0
foreach capture $captures {
    lassign $capture reference delay
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    if {abs($delay - $late) < 0.01 && $late - $early > $late_reference} {
        set late_reference [expr {$late - $early}]
    }
}
puts [format "clean timer: output delays timed from the reference pin's late arrival, %.3f ps after its early one" $late_reference]
