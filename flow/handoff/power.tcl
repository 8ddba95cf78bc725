# Power on the workload and static IR drop of one level, at one corner

source flow/common.tcl
source flow/corners.tcl

set report $::env(HANDOFF_REPORT)
set work $::env(HANDOFF_WORK)
set vcd $::env(HANDOFF_VCD)
set scopes $::env(HANDOFF_SCOPES)
set macro_adder $::env(HANDOFF_MACRO_ADDER)
foreach path [list $out/6_final.odb $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $vcd] {
    if {![file readable $path]} {
        puts "Error: input $path is missing"
        exit 1
    }
}
file mkdir $work [file dirname $report]

foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $out/6_final.odb
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set scene [sta::cmd_scene]
set period_ns [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]] * 1e9}]

proc total_power {} {
    global scene
    lindex [sta::design_power $scene] 3
}

# Register file macros
# Their Liberty power is raised by the fixed amount per macro that the IR
# limit takes.
set macros [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
proc macro_power {} {
    global macros scene macro_adder
    set sum 0.0
    foreach macro $macros { set sum [expr {$sum + [lindex [sta::instance_power $macro $scene] 3] + $macro_adder}] }
    return $sum
}
proc macro_adder_total {} {
    global macros macro_adder
    expr {[llength $macros] * $macro_adder}
}

# Lanes at the top
# The lanes' timing views carry no power, so each lane instance draws the
# total of its own lane's run.
set lanes [get_cells -quiet -filter "ref_name == vfpu_lane" *]
set lane_total 0.0
set lane_lines {}
if {[llength $lanes]} {
    set lane_power {}
    set handle [open $::env(HANDOFF_LANE_POWER)]
    while {[gets $handle line] >= 0} { dict set lane_power [lindex $line 0] [lindex $line 1] }
    close $handle
    foreach lane $lanes {
        set name [string map {\\ ""} [get_full_name $lane]]
        if {![dict exists $lane_power $name]} { error "$::env(HANDOFF_LANE_POWER) gives no power for $name" }
        set power [dict get $lane_power $name]
        set_pdnsim_inst_power -inst [get_full_name $lane] -power $power
        set lane_total [expr {$lane_total + $power}]
        lappend lane_lines [format "  %-22s %8.2f mW" $name [expr {$power * 1e3}]]
    }
}

# Grid resistance
# The platform's table stops at M7, and the top's mesh is on M8 and M9.
set_parasitic_model
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $::env(HANDOFF_M8_M9_RESISTANCE)
}
set_pdnsim_net_voltage -net VDD -voltage $::env(HANDOFF_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Static drop of one supply net: the solver's figures, the place of the
# worst drop from the voltage at every instance pin, and the drop at each
# macro, to which the macro's own grid adds
proc solve_drop {net drawn} {
    global work macros lanes
    set voltages $work/$net.voltage.csv
    set errors $work/$net.errors.rpt
    file delete -force $voltages $errors
    tee -quiet -variable text [list analyze_power_grid -net $net -voltage_file $voltages -error_file $errors]
    if {[file exists $errors] && [file size $errors] > 0} { error "the $net grid has unconnected parts, see $errors" }
    foreach {label key} {"Supply voltage" supply "Worstcase IR drop" worst "Average IR drop" average "Percentage drop" percent "Total power" total} {
        if {![regexp "$label *: *(\[-0-9.e+\]+)" $text -> value]} { error "the $net report has no '$label'" }
        dict set found $key $value
    }
    if {abs([dict get $found total] - $drawn) > 0.01 * $drawn} {
        error [format "the $net analysis draws %.4g W, the power report gives %.4g W" [dict get $found total] $drawn]
    }

    set macro_names {}
    foreach macro [concat $macros $lanes] { dict set macro_names [string map {\\ ""} [get_full_name $macro]] 1 }
    set macro_drops {}
    set handle [open $voltages]
    gets $handle heading
    if {$heading ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "unexpected heading '$heading' in $voltages" }
    set worst ""
    set pins 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { error "cannot read '$line' in $voltages" }
        set drop [expr {$net eq "VDD" ? [dict get $found supply] - [lindex $fields 5] : [lindex $fields 5]}]
        if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop {*}[lrange $fields 0 4]] }
        set instance [string map {\\ ""} [lindex $fields 0]]
        if {[dict exists $macro_names $instance]} { dict set macro_drops $instance $drop }
        incr pins
    }
    close $handle
    if {$pins == 0} { error "$voltages lists no pins" }
    if {abs([lindex $worst 0] - [dict get $found worst]) > 1e-4} {
        error [format "worst drop %.3g V at a pin of $net, the report says %.3g V" [lindex $worst 0] [dict get $found worst]]
    }
    if {[dict size $macro_drops] != [dict size $macro_names]} {
        error "$voltages gives the voltage of [dict size $macro_drops] of the [dict size $macro_names] macros"
    }
    return [list $net $found $worst $text $macro_drops]
}

# One run per dumped instance
# Every net of the level is in the dump, and read_vcd -nets gives each pin
# its net's toggles and duty. The lane is run once with the nets of each
# lane instance, and each lane's total goes to the top.
set runs {}
foreach scope $scopes {
    if {[catch {tee -quiet -variable read_text [list read_vcd -nets -scope $scope $vcd]} message]
        || ![regexp {Annotated ([0-9]+) pin activities} $read_text -> annotated] || $annotated == 0} {
        error "$vcd gives no activity under $scope ([string trim $message])"
    }
    tee -quiet -variable annotation {report_activity_annotation}
    if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
        error "the activity annotation report could not be read"
    }
    foreach macro $macros {
        set_pdnsim_inst_power -inst [get_full_name $macro] \
            -power [expr {[lindex [sta::instance_power $macro $scene] 3] + $macro_adder}]
    }
    tee -quiet -variable power_text {report_power -digits 4}
    set drawn [expr {[total_power] + [macro_adder_total] + $lane_total}]
    set drops [list [solve_drop VDD $drawn] [solve_drop VSS $drawn]]
    set largest [tcl::mathfunc::max {*}[lmap drop $drops { dict get [lindex $drop 1] percent }]]
    lappend runs [list $scope $drawn $annotated $unannotated $annotation $power_text [macro_power] $drops $largest]
    puts [format "handoff power run %s: %.2f mW, %d pins annotated, %d not, drop %.2f%%" \
        $scope [expr {$drawn * 1e3}] $annotated $unannotated $largest]
}

if {[info exists ::env(HANDOFF_LANE_POWER_OUT)]} {
    set handle [open $::env(HANDOFF_LANE_POWER_OUT) w]
    foreach run $runs {
        puts $handle [format "%s %.6e" [lindex [split [lindex $run 0] /] end] [lindex $run 1]]
    }
    close $handle
}

# Report
# Every run is listed, and the one with the largest drop is given in full.
set shown [lindex [lsort -real -decreasing -index 8 $runs] 0]
lassign $shown scope drawn annotated unannotated annotation power_text macro_total drops
set handle [open $report w]
puts $handle "$design power and static IR drop, corner $corner"
puts $handle ""
puts $handle "Database:    $out/6_final.odb"
puts $handle "Parasitics:  $::env(HANDOFF_SPEF)"
puts $handle "Constraints: $::env(HANDOFF_SDC)"
puts $handle "Activity:    $vcd, the whole run"
puts $handle [format "Clock:       clk, %.3f ns" $period_ns]
puts $handle ""
puts $handle "Workload"
puts $handle "The activity comes from the testbench's sustained workload run (test=workload) on the routed"
puts $handle "netlists, with the cells modelled from their Liberty functions and no delays. Every net of the"
puts $handle "level is dumped, and each pin takes the toggles and duty of its net over the whole run."
puts $handle ""
puts $handle [format "%-44s %9s %11s %9s %7s %7s" "run (instance in the dump)" "annotated" "unannotated" "power mW" "VDD %" "VSS %"]
foreach run $runs {
    lassign $run run_scope run_drawn run_annotated run_unannotated
    set percents [lmap drop [lindex $run 7] { dict get [lindex $drop 1] percent }]
    puts $handle [format "%-44s %9d %11d %9.2f %7.2f %7.2f" $run_scope $run_annotated $run_unannotated \
        [expr {$run_drawn * 1e3}] {*}$percents]
}
puts $handle ""
puts $handle "Run shown below, the one with the largest drop: $scope"
puts $handle ""
puts $handle $annotation
puts $handle ""
puts $handle "Power (report_power, before the macro adders)"
puts $handle $power_text
if {[llength $macros]} {
    puts $handle [format "Register file macros: %d, %.2f mW with %.1f mW added to each one's Liberty power" \
        [llength $macros] [expr {$macro_total * 1e3}] [expr {$macro_adder * 1e3}]]
}
if {[llength $lanes]} {
    puts $handle [format "Lanes: %d hard macros whose timing views carry no power, each drawing its own lane's total:" [llength $lanes]]
    foreach line $lane_lines { puts $handle $line }
}
puts $handle [format "Power drawn from the grid: %.2f mW" [expr {$drawn * 1e3}]]
puts $handle ""
puts $handle "Sources: the level's own VDD and VSS pins, at $::env(HANDOFF_SUPPLY) V and 0 V"
puts $handle "Layer resistance: the platform's table (setRC.tcl), with M8 and M9 at $::env(HANDOFF_M8_M9_RESISTANCE) kohm/um"
puts $handle ""
puts $handle [format "%-5s %9s %9s %9s %9s  %s" net "supply V" "worst mV" "worst %" "mean mV" "where (instance, pin, layer, x um, y um)"]
foreach drop $drops {
    lassign $drop net found worst
    puts $handle [format "%-5s %9.3f %9.2f %9.2f %9.2f  %s" $net [dict get $found supply] [expr {[dict get $found worst] * 1e3}] \
        [dict get $found percent] [expr {[dict get $found average] * 1e3}] [lrange $worst 1 end]]
}
if {[llength $macros] || [llength $lanes]} {
    puts $handle ""
    puts $handle "Drop at each macro's node in the analysis, to which the drop inside the macro adds (mV)"
    puts $handle [format "  %-22s %8s %8s" macro VDD VSS]
    foreach name [dict keys [lindex $drops 0 4]] {
        puts $handle [format "  %-22s %8.2f %8.2f" $name [expr {[dict get [lindex $drops 0 4] $name] * 1e3}] \
            [expr {[dict get [lindex $drops 1 4] $name] * 1e3}]]
    }
}
foreach drop $drops {
    puts $handle ""
    puts $handle [lindex $drop 3]
}
close $handle

foreach drop $drops {
    lassign $drop net found worst
    puts [format "handoff power %s %s: %.2f mW drawn, %s worst drop %.2f mV (%.2f%%) at %s %s %s (%.3f, %.3f)" \
        $design $corner [expr {$drawn * 1e3}] $net [expr {[dict get $found worst] * 1e3}] [dict get $found percent] \
        {*}[lrange $worst 1 end]]
}
