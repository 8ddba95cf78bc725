# Floorplan stage: outline, macros, taps, ports, power grid and scan flops

source flow/common.tcl
load_lefs
load_libraries $corner
read_verilog $::env(NETLIST)
link_design $design
load_restricted_cells
read_constraints $::env(SDC)

# Constraints are checked on the synthesized netlist here, and again once the
# scan chains are stitched, since open scan inputs are unconstrained until then.
check_constraints

set plan $out/floorplan
source $plan/outline.tcl
source $platform/openRoad/make_tracks.tcl
source flow/scan_swap.tcl

# Macros and keep-outs
source $plan/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
source $plan/blockages.tcl

# Taps
# Rows are cut a halo's width around each macro, so no cell sits in the
# macro's keep-out.
set tap TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Ports and layers
# place_pin reports every pin that it centres on its track, which is all of them.
suppress_message PPL 70
source $plan/pins.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Power grid
source $plan/straps.tcl
source $::env(PDN_TCL)

# Checks
check_macros
check_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

save_stage 1_floorplan
