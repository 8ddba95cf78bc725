# Clock tree stage: LVT tree, macros hung on it, then setup and hold repair

source flow/common.tcl
source flow/corners.tcl
load_corners
read_db $out/3_detail_place.odb
load_restricted_cells
read_constraints $::env(SDC)
set_parasitic_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the flops around them. Their pins are taken off clk here and hung
# on the register tree once that is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] eq $clock_net} {
            lappend macro_pins $term
            $term disconnect
        }
    }
}

# Clock pin driver
# In the slot the lane's clock pin hangs on a large buffer of the top's tree,
# not on the small driver that the constraints give every port. Built for
# that driver, the tree would start with a root buffer that the top does not
# need.
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_L -pin Y [get_ports clk]
estimate_parasitics -placement

# Tree
# LVT buffers only, as the insertion budget needs. The x2 and x3 sizes let
# the builder pad the short gated branches in finer steps, where x4 as the
# smallest overshot the others by up to 8 ps. Clock gates are not copied,
# because no stage may add one.
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -no_gate_clones -no_inverters \
    -max_slew $::env(CLOCK_MAX_SLEW) -max_skew $::env(CLOCK_MAX_SKEW)

# Macros on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from a
# nearby net of the tree that is early enough, and more buffers go in front
# of it until the macro's clock arrives within 15 ps of the flops' mean. A
# net behind a clock gate would stop the macro's clock, so only nets that
# reach clk through buffers alone are taken.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {abs($time) < 1e6} { lappend flop_arrivals $time }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "mean clock arrival at %d flops: %.1f ps" [llength $flop_arrivals] $target]

set macro_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set feeds {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} continue
    if {[arrival [$driver getName]/Y] < $target - 40} { lappend feeds [list $net $driver] }
}
if {![llength $feeds]} {
    puts "Error: the tree has no ungated net early enough for the macros"
    exit 1
}

set macros [lsort -unique [lmap term $macro_pins { $term getInst }]]
foreach macro $macros {
    set pins {}
    foreach term $macro_pins {
        if {[$term getInst] eq $macro} { lappend pins $term }
    }
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearby {}
    foreach feed $feeds {
        lassign $feed net driver
        lassign [$driver getLocation] x y
        lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set nearby [lrange [lsort -real -index 0 $nearby] 0 7]
    foreach term $pins { $term connect [lindex $nearby 0 1] }

    # The buffer stands just outside the macro's keep-out, level with the pins.
    set box [$macro getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set location [list [expr {($edge + $side * 2.5 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set pin_names [lmap term $pins { format "%s/%s" [$macro getName] [[$term getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $pin_names] \
        -location $location -buffer_name clkbuf_macro -net_name clknet_macro]
    set clock_pin [lindex $pin_names 0]

    # Of the nearest feeds, take the one that brings the macro closest to
    # the mean without passing it by more than 10 ps, since delay buffers
    # can only make it later.
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    set best ""
    foreach candidate $nearby {
        $input disconnect
        $input connect [lindex $candidate 1]
        estimate_parasitics -placement
        set late [expr {[arrival $clock_pin] - $target}]
        set cost [expr {$late > 10 ? 1000 + $late : abs($late)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost [lindex $candidate 1]] }
    }
    set feed [lindex $best 1]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement

    set head $buffer
    for {set added 0} {$added < 8 && $target - [arrival $clock_pin] > 15} {incr added} {
        set head [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [get_full_name $head]/A] \
            -location $location -buffer_name clkbuf_macro -net_name clknet_macro]
        estimate_parasitics -placement
    }
    puts [format "%s: clock from %s, %.1f ps against a mean of %.1f ps" [$macro getName] [$feed getName] \
        [arrival $clock_pin] $target]
}

# Later repairs may resize or move clock cells. These stay as built, so the
# macros keep their balance.
set_dont_touch [get_cells clkbuf_macro*]
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

check_constraints
check_supplies
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_stage 4_cts
report_corners 4_cts
report_vt_share 4_cts
save_stage 4_cts
