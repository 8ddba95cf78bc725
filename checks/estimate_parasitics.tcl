# Netlist and placement-estimated parasitics of one level, for checks run before routing

source flow/common.tcl
load_lefs
load_libraries SS
read_def $::env(CHECK_DEF)

# Clock nets take the clock layers' RC only once the timer knows the clocks.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog $::env(CHECK_NETLIST)
