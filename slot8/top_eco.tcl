# Routed slot of the derivative: hold delay on the result port
# The flat timing of the whole slot (make slot8-checks) reads hold at FF on
# the result port 2.3 ps above 0, from the strip's result registers to
# their ports. An output delay counts from the clock's mean arrival, which in
# the flat netlist falls among the lanes' 28,472 flops, behind the lane's own
# tree; the slot's routing stage times the lanes by their views, in which
# that tree is hidden, so its repair does not see those paths as short. The
# same flat run gives every result port at least 381 ps of setup at SS.
# Each port's driver, the strip's port buffer, gets a chain of plain buffers
# ahead of it, the same on every result port so that the bus stays aligned,
# and only the nets whose pins changed are routed again.

source flow/common.tcl
source flow/corners.tcl
source flow/top_clock.tcl
load_corners
read_db $out/5_route.odb
load_restricted_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

set chain_cell BUFx2_ASAP7_75t_R
set chain_length 2
set ports_pattern {result_*}

extract_parasitics -for_timing -ext_model_file $rules
update_latency_bounds
report_corners 5_1_eco_before

# Only the new cells may move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental

set ports [lsort [lmap bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $ports_pattern [$bterm getName]]} continue
    $bterm getName
}]]
if {[llength $ports] == 0} {
    puts "Error: no output port matches $ports_pattern"
    exit 1
}

set added 0
set unrouted {}
set index 0
foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $drivers] != 1} {
        puts "Error: port $name has [llength $drivers] drivers"
        exit 1
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        puts "Error: port $name is driven by [[$buffer getMaster] getName], not a port buffer"
        exit 1
    }
    set input [$buffer findITerm A]
    lappend unrouted [[$input getNet] getName]
    lassign [$buffer getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set load [get_pins [$buffer getName]/A]
    for {set link 0} {$link < $chain_length} {incr link} {
        insert_buffer -buffer_cell $chain_cell -load_pins $load -location $location \
            -buffer_name result_hold_${index}_$link -net_name result_hold_net_${index}_$link
        incr added
    }
    incr index
}
puts "5_1_eco: $added buffers of $chain_cell, $chain_length ahead of each of [llength $ports] result port buffers"

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# The nets whose loads changed lose their wires; the new nets have none.
set destroyed 0
foreach name $unrouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "5_1_eco: $destroyed nets unrouted for the router to take again"

global_route -end_incremental -congestion_report_file $out/reports/5_1_eco.congestion.rpt
detailed_route -output_drc $out/reports/5_1_eco.drc.rpt -droute_end_iter 64 -verbose 1
puts "5_1_eco: [finish_route] router markers left"
detailed_route -check_only -output_drc $out/reports/5_1_eco.drc.rpt

check_constraints
check_supplies
save_stage 5_1_eco

extract_parasitics -for_timing -ext_model_file $rules
update_latency_bounds
report_clock_arrivals 5_1_eco
report_stage 5_1_eco
report_corners 5_1_eco
report_vt_share 5_1_eco
