# Design loading, checks and reports shared by the stages

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_tags {R L SL}

proc load_libraries {corner} {
    global platform vt_tags
    foreach tag $vt_tags {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # The kit ships two SIMPLE RVT FF files; the older one is the
            # release that the other corners and the sign-off timing use.
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach lib [split [string trim $::env(EXTRA_LIBS)] " "] {
        if {$lib ne ""} { read_liberty [string map [list %CORNER% $corner] $lib] }
    }
}

proc load_lefs {} {
    global platform vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach lef [split [string trim $::env(EXTRA_LEFS)] " "] {
        if {$lef ne ""} { read_lef $lef }
    }
}

# Constraints
# Unmatched names only warn in the timer, so the log of read_sdc is searched
# and the stage stops on any of them.
proc read_constraints {sdc} {
    tee -quiet -variable log [list read_sdc $sdc]
    puts $log
    set unmatched [regexp -all -inline -line {^.*STA-(?:0363|0364|0365|0366|0367|0368|0369|0471).*$} $log]
    if {[llength $unmatched]} {
        puts "Error: $sdc names objects that the design lacks:\n[join $unmatched \n]"
        exit 1
    }
}

proc load_restricted_cells {} {
    uplevel #0 [list source $::env(DONT_USE_TCL)]
    set_dont_use $::dont_use_cells
}

proc set_parasitic_model {} {
    global platform
    source $platform/setRC.tcl
}

# Constraint checks
# check_setup only warns, so its counts are read back and any of them stops
# the stage.
proc check_constraints {} {
    tee -quiet -variable log {check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
    puts $log
    if {[regexp {[Ww]arning|[1-9][0-9]* (unclocked|unconstrained|input|output|register|pin|port|loop)} $log]} {
        puts "Error: check_setup found gaps in the constraints"
        exit 1
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} { lappend open "[$inst getName]/[$mterm getName]" }
        }
    }
    if {[llength $open]} {
        puts "Error: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
        exit 1
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bad {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] is not fixed" }
        if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad "[$inst getName] is turned [$inst getOrient]" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend bad "[$inst getName] lies outside the die"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend bad "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $bad]} {
        puts "Error: illegal macros:\n[join $bad \n]"
        exit 1
    }
}

# Reports
proc report_stage {stage} {
    global out
    set file $out/reports/$stage.timing.rpt
    file mkdir $out/reports
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_design_area >> $file
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $stage $worst $total]
    report_design_area
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
    write_def $out/$stage.def
    write_verilog $out/$stage.v
}
