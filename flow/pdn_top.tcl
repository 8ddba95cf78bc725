# Slot power grid: rails and straps in the strip and channels, M7 straps
# landing on the lanes' M6 pins, and an M8/M9 mesh whose M9 straps are the
# supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slot -voltage_domains CORE -pins M9
add_pdn_stripe -grid slot -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slot -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    add_pdn_stripe -grid slot -layer $layer -width $strap($layer,width) -spacing $strap($layer,spacing) \
        -pitch $strap($layer,pitch) -offset $strap($layer,offset)
}
add_pdn_connect -grid slot -layers {M1 M2}
add_pdn_connect -grid slot -layers {M2 M5}
add_pdn_connect -grid slot -layers {M5 M6}

# Cut pitches
# The default via arrays between these straps break the kit's cut spacing,
# so the pitches are set wider here.
add_pdn_connect -grid slot -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slot -layers {M7 M8}
add_pdn_connect -grid slot -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
# Only the M7 straps cross a lane, and they land on its M6 supply pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vfpu_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
