# vfpu_lane port budgets and macro derate, shared by its modes

# Register file macros
# The macro has a typical view only, so it gets a wider derate than the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Ports
# Every lane port is registered in the top, so lane_outside_share of the
# period lies outside the lane: the top's own share plus the margin kept
# between the levels.
source /opt/signoff/sdc.tcl
set lane_inputs [delete_from_list [all_inputs] [get_ports clk]]
set lane_outputs [all_outputs]
set lane_outside [at_mean_arrival clk]
set lane_delay [expr {$lane_outside_share * $lane_period}]

set_input_delay {*}$lane_outside -max $lane_delay $lane_inputs
set_input_delay {*}$lane_outside -min 0 $lane_inputs
set_output_delay {*}$lane_outside -max $lane_delay $lane_outputs
set_output_delay {*}$lane_outside -min 0 $lane_outputs
