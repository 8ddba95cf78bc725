# Two-corner timing for the stages from the clock tree on

# Setup binds at SS and hold at FF, so both are loaded in one session and
# every repair sees both. The file versions are pinned because the platform
# ships two SIMPLE RVT FF libraries, and sign-off reads the older one.
set corner_tags {slow SS fast FF}
set library_versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc corner_libraries {tag} {
    global platform vt_tags library_versions
    set libs {}
    foreach vt $vt_tags {
        dict for {group version} $library_versions {
            lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${version}.lib*]
        }
    }
    foreach lib [split [string trim $::env(EXTRA_LIBS)] " "] {
        if {$lib ne ""} { lappend libs [string map [list %CORNER% $tag] $lib] }
    }
    return $libs
}

proc load_corners {} {
    global corner_tags
    define_corners {*}[dict keys $corner_tags]
    dict for {name tag} $corner_tags {
        foreach lib [corner_libraries $tag] { read_liberty -corner $name $lib }
    }
}

# Slack of the worst path of one corner, in ps
proc corner_slack {corner kind} {
    tee -quiet -variable text [list report_checks -corner $corner -path_delay $kind -group_path_count 1 -format end]
    set worst ""
    foreach {all value} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)\s*(?:\((?:VIOLATED|MET)\))?\s*$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

proc report_corners {stage} {
    global out
    set file $out/reports/$stage.corners.rpt
    file mkdir $out/reports
    set lines {}
    foreach corner {slow fast} {
        foreach kind {max min} {
            tee -quiet -variable text [list report_checks -corner $corner -path_delay $kind -group_path_count 5 -digits 1 -fields {slew capacitance fanout}]
            append lines "### $corner $kind\n$text\n"
        }
    }
    tee -quiet -variable total {report_tns -digits 1}
    tee -quiet -variable hold_total {report_tns -min -digits 1}
    append lines "$total\nhold $hold_total\n"
    set handle [open $file w]
    puts $handle $lines
    close $handle
    foreach corner {slow fast} {
        puts [format "%s %s: worst setup %s ps, worst hold %s ps" $stage $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts "$stage: $total, hold $hold_total"
}

# Share of each Vt among the standard cells with a function (taps and fill
# left out)
proc report_vt_share {stage} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    puts [format "%s: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $total \
        [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}]]
}
