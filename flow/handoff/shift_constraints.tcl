# Shift-mode constraints of one level for a stock timer, from the file that
# the flow's timer wrote

set libraries $::env(HANDOFF_LIBRARIES)
set source_sdc $::env(HANDOFF_SDC)
set target_sdc $::env(HANDOFF_SHIFT_SDC)
foreach path [concat $libraries [list $::env(HANDOFF_NETLIST) $source_sdc]] {
    if {![file readable $path]} {
        puts "Error: $path is missing"
        exit 1
    }
}

# The written file must hold the shift mode's one case analysis, on the
# port, and nothing else that the new lines could contradict
set port_case {set_case_analysis 1 [get_ports {scan_en}]}
set handle [open $source_sdc]
set lines [split [read $handle] \n]
close $handle
set cases [lsearch -all -glob $lines {set_case_analysis *}]
if {[llength $cases] != 1 || [lindex $lines [lindex $cases 0]] ne $port_case} {
    puts "Error: $source_sdc does not hold exactly one case analysis, '$port_case'"
    exit 1
}
if {[llength [lsearch -all -regexp $lines {^set_(false_path|disable_timing).*scan_en}]]} {
    puts "Error: $source_sdc already names scan_en in an exception"
    exit 1
}

foreach lib $libraries { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_sdc $source_sdc

# Leaves of the scan_en tree
# The tree is walked from the port through its buffers and inverters. Every
# other pin that it reaches must hold a constant from the port's case
# analysis, and that value is kept.
set leaves {}
set nets [list [[[sta::get_port_pin [get_ports scan_en]] term] net]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {$lib_cell eq ""} {
                puts "Error: [get_full_name $pin] on the scan_en tree has no Liberty view"
                exit 1
            }
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                continue
            }
            set value [sta::pin_sim_logic_value $pin]
            if {$value ne "0" && $value ne "1"} {
                puts "Error: [get_full_name $pin] on the scan_en tree is not held by the port's case analysis"
                exit 1
            }
            lappend leaves [list [get_full_name $pin] [get_property $cell ref_name] $value]
        }
    }
    set nets $next
}

set selects [lsearch -all -inline -not -glob -index 1 $leaves ICG*]
set gates [lsearch -all -inline -glob -index 1 $leaves ICG*]
if {![llength $selects]} {
    puts "Error: the scan_en tree reaches no scan flop"
    exit 1
}

# Constraints
# The port's case analysis becomes one on every scan mux select pin and
# lane scan enable pin that it held. The clock gates' test pins are left
# free, because a stock timer that sees them at 1 disables the gate's
# unconditional clock arc and passes only the falling edge.
set written [list "# Shift mode for a stock timer, written by shift_constraints.tcl from [file tail $source_sdc]"]
foreach line $lines {
    if {$line ne $port_case} {
        lappend written $line
        continue
    }
    lappend written "# Scan enable" \
        "# Held at the [llength $selects] scan enable pins of flops and lanes instead of the port, so that" \
        "# the [llength $gates] clock gates pass both clock edges in a stock timer."
    foreach leaf $selects {
        lassign $leaf name ref value
        lappend written "set_case_analysis $value \[get_pins {$name}\]"
    }
    lappend written "# scan_en is static in every mode, and its port still reaches the clock gates'" \
        "# test pins, so it is not timed from there." \
        {set_false_path -from [get_ports {scan_en}]}
}
set handle [open $target_sdc w]
puts -nonewline $handle [join $written \n]
close $handle

puts [format "handoff shift constraints %s: %d select pins held, %d clock gate test pins left free, written to %s" \
    $::env(HANDOFF_DESIGN) [llength $selects] [llength $gates] $target_sdc]
