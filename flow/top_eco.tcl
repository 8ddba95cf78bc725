# Functional ECO on the routed slot: the changed cones of the patched
# synthesis go into the released database, the gates that they leave dead are
# removed, only the new cells are placed and the touched nets are routed again

source flow/common.tcl
source flow/corners.tcl
source flow/top_clock.tcl
load_corners
read_db $::env(ECO_START)
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out/reports
set eco_log [open $out/reports/5_route.eco.rpt w]

# Start state
# Every instance that is placed now is held in place, so that only the new
# cells move.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
global_route -start_incremental

# Patch commands
# The generated script names the leaves by instance and pin, or by port. An
# input port is taken behind its port buffer, where the released logic reads
# it. Nets and gates are kept by name, since the sweep below destroys some.
set ::eco_cells {}
set ::eco_touched {}

proc eco_fail {message} {
    puts "Error: $message"
    exit 1
}

proc eco_begin {} {}

proc eco_cell {name master origin} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { eco_fail "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} { eco_fail "cannot create $name" }
    lappend ::eco_cells $name
    puts $::eco_log "add $name $master (patched netlist $origin)"
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { eco_fail "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "no pin $pin on $inst_name" }
    return $iterm
}

proc eco_drive {cell pin net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    [eco_iterm $cell $pin] connect $net
}

proc eco_source {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        pin {
            set net [[eco_iterm $name $pin] getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { eco_fail "no port $name" }
            set net [$bterm getNet]
            set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach term [$buffer getITerms] {
                    if {[$term isOutputSignal]} { set net [$term getNet] }
                }
            }
        }
        default {
            eco_fail "source $source is not handled"
        }
    }
    if {$net eq "NULL"} { eco_fail "source $source has no net" }
    lappend ::eco_touched [$net getName]
    return $net
}

proc eco_load {cell pin source} {
    [eco_iterm $cell $pin] connect [eco_source $source]
}

proc eco_endpoint {inst_name pin source} {
    set iterm [eco_iterm $inst_name $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_source $source]
    lappend ::eco_touched [$old getName]
    puts $::eco_log "endpoint $inst_name/$pin from [$old getName] to [[$iterm getNet] getName]"
}

proc eco_end {} {}

source $::env(ECO_PATCH_TCL)

# Dead gates
# A gate is dead when none of its outputs reaches a pin or a port. Removing
# one can leave its drivers dead in turn. Tie cells count as gates: the
# release's constant 0 of ID bit 9 is one.
proc eco_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 0 }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} [$master getName]]} { return 0 }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $term} { return 0 }
        }
    }
    return 1
}

set removed 0
set queue {}
foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend queue [[$term getInst] getName] }
    }
}
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $::eco_cells || ![eco_dead $inst]} continue
    set master [[$inst getMaster] getName]
    set outputs {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
            lappend outputs $net
        } else {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend queue [[$driver getInst] getName] }
            }
            lappend ::eco_touched [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr removed
    puts $eco_log "remove $name $master"
}

# Placement of the new cells
# Each starts at the mean of what it connects to, and the legalizer moves
# only them.
proc eco_centre {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $::eco_cells {
        set inst [$block findInst $name]
        set centre [eco_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach name $::eco_cells {
    if {[[$block findInst $name] getPlacementStatus] eq "NONE"} { eco_fail "$name connects to nothing placed" }
}
global_connect
detailed_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Routing
# Every net whose pins changed loses its wires, so that the router takes it
# again from its guides.
set rerouted 0
foreach name [lsort -unique $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts $eco_log "cells added [llength $::eco_cells], removed $removed, nets unrouted $rerouted"
close $eco_log
puts "5_route: [llength $::eco_cells] cells added, $removed removed, $rerouted nets unrouted"

global_route -end_incremental -congestion_report_file $out/reports/5_route.congestion.rpt
detailed_route -output_drc $out/reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires, for the new paths alone if the release had none
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules]
puts "5_route: [finish_route] router markers left"
detailed_route -check_only -output_drc $out/reports/5_route.drc.rpt

check_constraints
check_supplies
save_stage 5_route

extract_parasitics -for_timing -ext_model_file $rules
update_latency_bounds
report_clock_skew -digits 1
report_clock_arrivals 5_route
report_stage 5_route
report_corners 5_route
report_vt_share 5_route
