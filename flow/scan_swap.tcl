# Scan flops in place of the synthesized flops
# The kit has no scan twin with a Q output, so only the QN flops are taken;
# synthesis is kept from using the others. Each SDFH flop gets scan_en on SE,
# and its SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    puts "Error: no scan_en net"
    exit 1
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    set scan_master NULL
    if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $name -> phase drive flavour]} {
        set scan_master [$db findMaster SDF${phase}x${drive}_ASAP7_75t_$flavour]
    }
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($name)"
        continue
    }

    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { lappend connections [[$term getMTerm] getName] $net }
    }
    set old_name [$inst getName]
    $inst rename "${old_name}__unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $old_name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $refused]} {
    puts "Error: [llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
    exit 1
}
puts "scan: $swapped flops now scan flops"
