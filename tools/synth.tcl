# Synthesis of one level with gatesyn, driven by the SYNTH_* variables of tools.mk

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

proc read_lines {path} {
    set handle [open $path r]
    set lines {}
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend lines $line
    }
    close $handle
    return $lines
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# Libraries
# The cell libraries come first because the first file sets the time unit
# (ps), and the macro's Liberty, in ns, comes last.
set_thread_count [setting SYNTH_THREADS 8]
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS none] {
    if {$lef ne "none"} { read_lef $lef }
}
# The list covers the whole kit, and cells of libraries not read here are
# passed over.
set_dont_use -quiet [read_lines [setting SYNTH_DONT_USE]]

# Registers
# Every register of the source keeps its own flop and value, so that the
# sign-off rtl check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set sources {}
set includes {}
foreach word [concat {*}[read_lines [setting SYNTH_FILES]]] {
    if {[string match "+incdir+*" $word]} {
        lappend includes [string range $word 8 end]
    } else {
        lappend sources $word
    }
}
set rtl_options [list -top $top -ignore_assertions]
foreach dir $includes { lappend rtl_options -include $dir }
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options $sources

foreach module [setting SYNTH_KEEP none] {
    if {$module ne "none"} { set_keep_hierarchy -across $module }
}

# Constraints
set sdc_options {}
foreach dir [setting SYNTH_SDC_DIRS none] {
    if {$dir ne "none"} { lappend sdc_options -read_dir $dir }
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# Clock gates
# The gates are instantiated through the RTL wrapper. One whose enable is
# constant would otherwise be swept, and the scan and clock plans count on
# every one of them.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages [setting SYNTH_STAGES $reports/stages]

# Reports
report_results > $reports/results.rpt
report_self_check > $reports/self_check.rpt
report_cell_usage > $reports/cells_by_module.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_checks -path_count 20 -digits 1 > $reports/paths.rpt
report_wns -digits 1 > $reports/slack.rpt
report_tns -digits 1 >> $reports/slack.rpt
report_check_types > $reports/electrical.rpt
report_memories > $reports/memories.rpt

# Threshold voltage share
# The suffix of the cell name gives its Vt. Macros and black boxes are not
# standard cells and stay out of the count.
array set vt_cells {RVT 0 LVT 0 SLVT 0}
array set vt_area {RVT 0.0 LVT 0.0 SLVT 0.0}
set other 0
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
        set vt [dict get {R RVT L LVT SL SLVT} $tag]
        incr vt_cells($vt)
        set vt_area($vt) [expr {$vt_area($vt) + [get_property $cell area]}]
    } else {
        incr other
    }
}
set total [expr {$vt_cells(RVT) + $vt_cells(LVT) + $vt_cells(SLVT)}]
set handle [open $reports/vt.rpt w]
puts $handle [format "%-6s %8s %7s %10s" Vt cells share area_um2]
foreach vt {RVT LVT SLVT} {
    puts $handle [format "%-6s %8d %6.1f%% %10.2f" $vt $vt_cells($vt) \
        [expr {$total ? 100.0 * $vt_cells($vt) / $total : 0}] $vt_area($vt)]
}
puts $handle [format "%-6s %8d" total $total]
puts $handle [format "%-6s %8d" macros $other]
close $handle

write_netlist -flat -paths [setting SYNTH_NETLIST]
