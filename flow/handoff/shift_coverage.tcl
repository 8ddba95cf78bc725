# Scan flops that a stock timer times in the shift mode, from the hand-off's
# files and the kit's Liberty alone

set level $::env(HANDOFF_LEVEL)
set corner $::env(CORNER)
set kit [file normalize $::env(HANDOFF_KIT)]
set libraries $::env(HANDOFF_LIBRARIES)

proc fail {message} {
    puts "handoff shift $::level $::corner: FAIL $message"
    exit 1
}

proc is_set {value} {
    return [expr {$value ne "INF" && $value ne "-INF" && $value ne ""}]
}

foreach path [concat $libraries [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]] {
    if {![file readable $path]} { fail "$path is missing" }
}
if {[catch {
    foreach lib $libraries { read_liberty $lib }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_DESIGN)
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
} message]} {
    fail "the design could not be read: $message"
}

# Flops and hard blocks
# A flop is a register cell of the kit. Macros and the lanes' timing views
# are registers too, but their own flops are timed through the view's arcs.
set flops {}
set views {}
foreach cell [all_registers -cells] {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_memory]} continue
    if {[string first $kit/ [file normalize [get_property $lib_cell filename]]] == 0} {
        lappend flops $cell
    } else {
        lappend views $cell
    }
}
if {![llength $flops]} { fail "no flops found" }

# Scan paths
# A flop is timed when its scan input has both a setup and a hold check,
# which needs a rising clock edge at the flop and a launch from the flop
# before it in the chain.
set timed 0
set untimed {}
set data_checked 0
set data_constant 0
foreach cell $flops {
    set name [get_full_name $cell]
    set scan_in [get_pins -quiet -of_objects $cell -filter "name == SI"]
    set data [get_pins -quiet -of_objects $cell -filter "name == D"]
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$scan_in eq "" || $data eq "" || $clock eq ""} {
        lappend untimed [list $name "not a scan flop ([get_property $cell ref_name])"]
        continue
    }
    if {[is_set [get_property $scan_in slack_max]] && [is_set [get_property $scan_in slack_min]]} {
        incr timed
    } elseif {![is_set [get_property $clock arrival_max_rise]]} {
        lappend untimed [list $name "no rising clock edge"]
    } elseif {![is_set [get_property $scan_in arrival_max_rise]] && ![is_set [get_property $scan_in arrival_max_fall]]} {
        lappend untimed [list $name "scan input not launched"]
    } else {
        lappend untimed [list $name "scan input not checked"]
    }
    if {[sta::pin_sim_logic_value $data] in {0 1}} {
        incr data_constant
    } elseif {[is_set [get_property $data slack_max]] && [is_set [get_property $data slack_min]]} {
        incr data_checked
    }
}

# Clock gates passing the rising edge
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set rising 0
foreach gate $gates {
    if {[is_set [get_property [get_pins -of_objects $gate -filter "name == GCLK"] arrival_max_rise]]} { incr rising }
}

# Lane views
# Every input of a view that is neither its clock nor held constant must
# have a setup and a hold check, and every output a launch by the clock.
set view_inputs 0
set view_inputs_timed 0
set view_outputs 0
set view_outputs_launched 0
set view_misses {}
foreach view $views {
    foreach pin [get_pins -of_objects $view] {
        if {[sta::pin_sim_logic_value $pin] in {0 1} || [llength [get_property $pin clocks]]} continue
        if {[get_property $pin direction] eq "input"} {
            incr view_inputs
            if {[is_set [get_property $pin slack_max]] && [is_set [get_property $pin slack_min]]} {
                incr view_inputs_timed
            } else {
                lappend view_misses [get_full_name $pin]
            }
        } else {
            incr view_outputs
            if {[is_set [get_property $pin arrival_max_rise]] || [is_set [get_property $pin arrival_max_fall]]} {
                incr view_outputs_launched
            } else {
                lappend view_misses [get_full_name $pin]
            }
        }
    }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Report
puts [format "handoff shift %s %s detail: scan inputs checked %d of %d, data inputs checked %d (%d held constant), clock gates passing the rising edge %d of %d" \
    $level $corner $timed [llength $flops] $data_checked $data_constant $rising [llength $gates]]
if {[llength $views]} {
    puts [format "handoff shift %s %s views: %d lane views, inputs checked %d of %d, outputs launched %d of %d" \
        $level $corner [llength $views] $view_inputs_timed $view_inputs $view_outputs_launched $view_outputs]
}
puts [format "handoff shift %s %s slack: setup %.3f ps, hold %.3f ps" $level $corner $setup $hold]
set reasons {}
foreach miss $untimed { dict incr reasons [lindex $miss 1] }
dict for {reason count} $reasons {
    puts "handoff shift $level $corner untimed: $count flops, $reason"
}
foreach miss [lrange $untimed 0 19] {
    puts "handoff shift $level $corner untimed flop: [lindex $miss 0] ([lindex $miss 1])"
}
foreach pin [lrange $view_misses 0 19] {
    puts "handoff shift $level $corner untimed view pin: $pin"
}
puts [format "handoff shift %s %s: flops %d, timed %d, untimed %d" $level $corner [llength $flops] $timed [llength $untimed]]
if {[llength $untimed] || [llength $view_misses]} {
    fail "[llength $untimed] flops and [llength $view_misses] lane view pins are not timed"
}
