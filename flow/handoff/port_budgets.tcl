# Port budgets of the slot against its clock pins, at one corner, on the
# routed database with its extracted parasitics

source flow/common.tcl
source flow/corners.tcl

set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_REPORT)
set written $::env(HANDOFF_WRITTEN_SDC)
foreach path [list $out/6_final.odb $spef $sdc] {
    if {![file readable $path]} {
        puts "Error: input $path is missing"
        exit 1
    }
}
file mkdir [file dirname $report] [file dirname $written]

foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $out/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc

# Delays as set
# The constraints are written out again, so that every delay is read with
# its reference pin resolved, whether the file read was the project's or a
# written one.
write_sdc -digits 6 $written
set text [string map [list "\\\n" " "] [read [set handle [open $written]]]]
close $handle
set delays {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction value words]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $words -> clock]} {
        puts "Error: a delay without a clock in $written: $line"
        exit 1
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $words -> ports]} {
        puts "Error: a delay on something other than ports in $written: $line"
        exit 1
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $words -> reference
    set sides [expr {[string match "*-max*" $words] ? "max" : ([string match "*-min*" $words] ? "min" : "max min")}]
    foreach port $ports {
        foreach side $sides { dict set delays $port $side [list $direction $clock $value $reference] }
    }
}
if {![dict size $delays]} {
    puts "Error: $written holds no port delays"
    exit 1
}

# Reference pins and their clock arrival from the clock pins
set references {}
dict for {port sides} $delays {
    dict for {side delay} $sides {
        lassign $delay direction clock value reference
        if {$reference eq ""} {
            puts "Error: the $side $direction delay of $port has no reference pin"
            exit 1
        }
        dict set references $clock $reference 1
    }
}
set reference_rows {}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        puts "Error: the delays of $clock count from [dict size $pins] reference pins: [dict keys $pins]"
        exit 1
    }
    set pin [get_pins [lindex [dict keys $pins] 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "Error: the clock does not reach the reference pin [dict keys $pins]"
        exit 1
    }
    lappend reference_rows [list $clock [lindex [dict keys $pins] 0] $early $late [expr {($early + $late) / 2}]]
}

# Port groups, as the port budgets arrange them
set scan_ports [get_ports {scan_in[*]}]
set register_chain [expr {[llength $scan_ports] - 1}]
set groups [list \
    "issue inputs" input [get_ports {issue_valid issue_instr[*]}] \
    "issue_stall" output [get_ports issue_stall] \
    "load inputs" input [get_ports load_*] \
    "result outputs" output [get_ports result_*] \
    "AXI inputs" input [get_ports s_axi_* -filter "direction == input"] \
    "AXI outputs" output [get_ports s_axi_* -filter "direction == output"] \
    "register domain inputs" input [get_ports [list axi_rst_n "scan_in\[$register_chain\]"]] \
    "register domain outputs" output [get_ports "scan_out\[$register_chain\]"] \
]
set named {}
foreach {name direction ports} $groups {
    if {![llength $ports]} {
        puts "Error: the port group $name is empty"
        exit 1
    }
    foreach port $ports { dict set named [get_full_name $port] 1 }
}
set others_in {}
foreach port [all_inputs] {
    if {![dict exists $named [get_full_name $port]] && [get_full_name $port] ni {clk axi_clk}} { lappend others_in $port }
}
set others_out {}
foreach port [all_outputs] {
    if {![dict exists $named [get_full_name $port]]} { lappend others_out $port }
}
lappend groups "core domain inputs" input $others_in "core domain outputs" output $others_out

# Core reset to issue stall
# The slot's one path from pin to pin is measured first and then cut, so
# that the windows below hold only paths that begin or end at a register.
set stall_rows {}
foreach side {max min} {
    set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports issue_stall] -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        puts "Error: no $side path from rst_n to issue_stall"
        exit 1
    }
    set points [get_property [lindex $ends 0] points]
    lappend stall_rows [list $side [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] \
        [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
set_false_path -from [all_inputs] -to [all_outputs]

# Windows at the pins
# Arrivals and required times count from the launching clock edge at its
# pin.
proc lesser {current value} {
    expr {$current eq "" ? $value : min($current, $value)}
}
proc keep_later {current value name} {
    if {$current eq "" || $value > [lindex $current 0]} { return [list $value $name] }
    return $current
}
proc keep_earlier {current value name} {
    if {$current eq "" || $value < [lindex $current 0]} { return [list $value $name] }
    return $current
}

# An input is read from its own properties, since only its input delay
# launches at it: the latest arrival is its arrival plus its setup slack, and
# the earliest change its arrival less its hold slack, over rise and fall.
proc input_window {ports} {
    set latest ""
    set earliest ""
    set setup_slack ""
    set hold_slack ""
    set timed {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set arrival_max [get_property $port arrival_max_$edge]
            set arrival_min [get_property $port arrival_min_$edge]
            set slack_max [get_property $port slack_max_$edge]
            set slack_min [get_property $port slack_min_$edge]
            if {![string is double -strict $slack_max] || abs($slack_max) > 1e6} continue
            set latest [keep_earlier $latest [expr {$arrival_max + $slack_max}] $name]
            set earliest [keep_later $earliest [expr {$arrival_min - $slack_min}] $name]
            set setup_slack [lesser $setup_slack $slack_max]
            set hold_slack [lesser $hold_slack $slack_min]
            if {$name ni $timed} { lappend timed $name }
        }
    }
    return [list $latest $earliest $setup_slack $hold_slack $timed]
}

# An output is read from its worst paths, because the arrival at its pin
# also holds the cut path from rst_n. Several paths to each output give the
# clocks that launch at it.
proc output_window {ports} {
    set latest ""
    set earliest ""
    set setup_slack ""
    set hold_slack ""
    set timed {}
    set launching {}
    foreach side {max min} {
        foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count [expr {8 * [llength $ports]}] -endpoint_path_count 8] {
            set name [get_full_name [get_property $end endpoint]]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set slack [sta::time_sta_ui [$end slack]]
            if {$side eq "max"} {
                set latest [keep_later $latest $arrival $name]
                set setup_slack [lesser $setup_slack $slack]
                dict set launching [get_name [get_property $end startpoint_clock]] 1
            } else {
                set earliest [keep_earlier $earliest $arrival $name]
                set hold_slack [lesser $hold_slack $slack]
            }
            if {$name ni $timed} { lappend timed $name }
        }
    }
    return [list $latest $earliest $setup_slack $hold_slack $timed [join [lsort [dict keys $launching]] " "]]
}

set input_rows {}
set output_rows {}
set untimed {}
foreach {name direction ports} $groups {
    set values {max {} min {}}
    set clock_names {}
    foreach port $ports {
        set port_name [get_full_name $port]
        if {![dict exists $delays $port_name max] || ![dict exists $delays $port_name min]} {
            puts "Error: $port_name has no [expr {[dict exists $delays $port_name max] ? "min" : "max"}] delay in $sdc"
            exit 1
        }
        foreach side {max min} {
            lassign [dict get $delays $port_name $side] kind clock value
            if {$kind ne $direction} {
                puts "Error: $port_name is an $direction with an $kind delay"
                exit 1
            }
            dict lappend values $side [format %.1f $value]
            dict set clock_names $clock 1
        }
    }
    if {[dict size $clock_names] != 1} {
        puts "Error: the delays of the group $name name the clocks [dict keys $clock_names]"
        exit 1
    }
    set clock [dict keys $clock_names]
    set delay_max [join [lsort -unique -real [dict get $values max]] ", "]
    set delay_min [join [lsort -unique -real [dict get $values min]] ", "]

    if {$direction eq "input"} {
        set window [input_window $ports]
    } else {
        set window [output_window $ports]
    }
    lassign $window latest earliest setup_slack hold_slack timed_ports
    foreach port $ports {
        if {[get_full_name $port] ni $timed_ports} { dict lappend untimed $name [get_full_name $port] }
    }
    if {![llength $timed_ports]} {
        puts "Error: no port of the group $name is timed"
        exit 1
    }

    if {$direction eq "input"} {
        # Capture edges of the paths that set the windows
        set setup_end [lindex [find_timing_paths -from [get_ports [lindex $latest 1]] -path_delay max -group_path_count 1] 0]
        set hold_end [lindex [find_timing_paths -from [get_ports [lindex $earliest 1]] -path_delay min -group_path_count 1] 0]
        set capture [sta::time_sta_ui [$setup_end target_clk_time]]
        set hold_edge [sta::time_sta_ui [$hold_end target_clk_time]]
        set capture_clock [get_name [get_property $setup_end endpoint_clock]]
        lappend input_rows [list $name $clock [llength $ports] [llength $timed_ports] $delay_max $delay_min \
            [lindex $latest 0] [expr {$capture - [lindex $latest 0]}] [expr {[lindex $earliest 0] - $hold_edge}] \
            $setup_slack $hold_slack $capture_clock [lindex $latest 1] [lindex $earliest 1]]
    } else {
        lappend output_rows [list $name $clock [llength $ports] [llength $timed_ports] $delay_max $delay_min \
            [lindex $earliest 0] [lindex $latest 0] $setup_slack $hold_slack [lindex $window 5] \
            [lindex $earliest 1] [lindex $latest 1]]
    }
}

# Report section of this corner
set handle [open $report w]
puts $handle "Corner $corner, functional mode ([file tail $sdc])"
puts $handle ""
puts $handle "Reference of the budgets: the clock arrival at the reference pin, from the clock's own pin (ps)"
puts $handle [format "  %-8s %9s %9s %9s  %s" clock early late midway "reference pin"]
foreach row $reference_rows {
    lassign $row clock pin early late middle
    puts $handle [format "  %-8s %9.1f %9.1f %9.1f  %s" $clock $early $late $middle $pin]
}
puts $handle ""
puts $handle "Inputs: delays as set count from the reference pin's arrival. At the pin, the latest arrival after"
puts $handle "the clock pin's launching edge, the setup before the capturing edge and the hold after the edge (ps)"
puts $handle [format "  %-24s %-8s %6s %9s %9s %9s %9s %9s %9s %9s" group clock ports "delay max" "delay min" \
    "latest" "setup" "hold" "setup slk" "hold slk"]
foreach row $input_rows {
    lassign $row name clock count timed delay_max delay_min latest setup hold setup_slack hold_slack
    puts $handle [format "  %-24s %-8s %6d %9s %9s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $clock $count \
        $delay_max $delay_min $latest $setup $hold $setup_slack $hold_slack]
}
puts $handle ""
puts $handle "Outputs: delays as set count from the reference pin's arrival. At the pin, the earliest and the"
puts $handle "latest change after the launching clock's edge at its pin (ps)"
puts $handle [format "  %-24s %-8s %6s %9s %9s %9s %9s %9s %9s  %s" group clock ports "delay max" "delay min" \
    "earliest" "latest" "setup slk" "hold slk" "launched by"]
foreach row $output_rows {
    lassign $row name clock count timed delay_max delay_min earliest latest setup_slack hold_slack launching
    puts $handle [format "  %-24s %-8s %6d %9s %9s %9.1f %9.1f %9.1f %9.1f  %s" $name $clock $count \
        $delay_max $delay_min $earliest $latest $setup_slack $hold_slack $launching]
}
puts $handle ""
puts $handle "Ports that set each window"
foreach row $input_rows {
    lassign $row name clock count timed - - - - - - - capture_clock setup_port hold_port
    puts $handle "  $name: setup $setup_port (captured by $capture_clock), hold $hold_port"
}
foreach row $output_rows {
    lassign $row name clock count timed - - - - - - - early_port late_port
    puts $handle "  $name: earliest $early_port, latest $late_port"
}
puts $handle ""
puts $handle "rst_n to issue_stall, pin to pin (ps)"
foreach row $stall_rows {
    lassign $row side delay slack
    puts $handle [format "  %-4s delay %7.1f, slack %7.1f against its %s bound" $side $delay $slack \
        [expr {$side eq "max" ? "set_max_delay" : "set_min_delay"}]]
}
puts $handle ""
puts $handle "Ports with no timed path, which the synthesized slot leaves unconnected or holds constant"
if {![dict size $untimed]} { puts $handle "  none" }
dict for {name ports} $untimed { puts $handle "  $name: [join [lsort -dictionary $ports] " "]" }
close $handle

foreach row $reference_rows {
    lassign $row clock pin early late middle
    puts [format "handoff budgets %s %s reference: %.1f to %.1f ps, midway %.1f ps at %s" $corner $clock $early $late $middle $pin]
}
foreach row $input_rows {
    lassign $row name clock count timed delay_max delay_min latest setup hold setup_slack hold_slack
    puts [format "handoff budgets %s %s: %d ports on %s, setup %.1f ps before the edge, hold %.1f ps after it, slack %.1f and %.1f ps" \
        $corner $name $count $clock $setup $hold $setup_slack $hold_slack]
}
foreach row $output_rows {
    lassign $row name clock count timed delay_max delay_min earliest latest setup_slack hold_slack launching
    puts [format "handoff budgets %s %s: %d ports on %s, change %.1f to %.1f ps after the edge, slack %.1f and %.1f ps" \
        $corner $name $count $clock $earliest $latest $setup_slack $hold_slack]
}
