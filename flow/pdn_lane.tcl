# Lane power grid: M1 and M2 rails, M5 and M6 straps, M6 supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap(M5,width) -spacing $strap(M5,spacing) \
    -pitch $strap(M5,pitch) -offset $strap(M5,offset)
add_pdn_stripe -grid lane -layer M6 -width $strap(M6,width) -spacing $strap(M6,spacing) \
    -pitch $strap(M6,pitch) -offset $strap(M6,offset)
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Register file macros
# Their supply bars run across them on M4; the lane's M5 straps cross them.
# The lane's own M5 pitch leaves one strap pair over each 8.36 um macro, which
# put 1.7% of drop on the macros' 3 mW through a single via stack, so the
# macro grid adds its own M5 straps at 1.08 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
