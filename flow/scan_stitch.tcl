# Scan chains stitched by location
# SCAN_CHAINS lists, for each clock, how many chains its flops form and the
# index of the first one. The flops of a clock are cut into one stripe per
# chain, running away from the edge that holds the scan ports. Each chain
# walks out along one half of its stripe and comes back along the other, in
# a serpentine over 6 um columns, so that both of its ends lie near the
# ports. SDFH flops have only QN, so every link inverts the data.

set block [ord::get_db_block]
set db [ord::get_db]
set band_width 6.0
set dbu [$block getDbUnitsPerMicron]

# Clock root of a net: the port reached through clock gates and buffers
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set input ""
            if {[string match ICG* $master]} { set input CLK }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { set input A }
            if {$input ne ""} {
                set upstream [[$inst findITerm $input] getNet]
                if {$upstream ne "NULL"} { set root [clock_root $upstream] }
            }
        }
    }
    set clock_root_of($net) $root
    return $root
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "Error: no port $name for a scan chain"
        exit 1
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Scan flops by clock
array set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    lappend flops_of($root) $inst
}
if {[info exists flops_of()]} {
    puts "Error: [llength $flops_of()] scan flops have no clock port, such as [[lindex $flops_of() 0] getName]"
    exit 1
}

foreach {clock count first} $::env(SCAN_CHAINS) {
    if {![info exists flops_of($clock)]} {
        puts "Error: no scan flops on $clock"
        exit 1
    }

    # Axes from the ports' edge
    # along runs away from the edge, across runs beside it
    set die [$block getDieArea]
    set port_box [[$block findBTerm "scan_in\[$first\]"] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set distance [dict create \
        west [expr {$port_x - [$die xMin]}] east [expr {[$die xMax] - $port_x}] \
        south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set keyed {}
    foreach inst $flops_of($clock) {
        lassign [$inst getLocation] x y
        switch $edge {
            west  { set along $x; set across $y }
            east  { set along [expr {-$x}]; set across $y }
            south { set along $y; set across $x }
            north { set along [expr {-$y}]; set across $x }
        }
        lappend keyed [list $along $across $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set total [llength $keyed]
    unset flops_of($clock)

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set stripe [lrange $keyed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # Out along the first half, back along the second
        set half [expr {([llength $stripe] + 1) / 2}]
        set members {}
        foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {1 -1} {
            set walk {}
            foreach entry $part {
                lassign $entry along across inst
                set column [expr {int(floor($along / ($band_width * $dbu)))}]
                lappend walk [list [expr {$direction * $column}] [expr {$column % 2 ? -$across : $across}] $inst]
            }
            foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
                lappend members [lindex $entry 2]
            }
        }

        # Links
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        # Scan output
        # Synthesis drives the unused scan output from a constant; that driver
        # is taken off and a buffer from the chain's last flop put in its place.
        set out_net [port_net "scan_out\[$index\]"]
        foreach term [$out_net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            $term disconnect
            set leftover {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend leftover [$input getNet] }
            }
            odb::dbInst_destroy $driver
            foreach net $leftover {
                if {[llength [$net getITerms]] != 1} continue
                set tie [[lindex [$net getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $index on $clock, [llength $members] flops"
    }
}

set unchained [array names flops_of]
if {[llength $unchained]} {
    puts "Error: scan flops on clocks without chains: $unchained"
    exit 1
}
