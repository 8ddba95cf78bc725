# vfpu_lane, functional mode, for the timing views read by the top
# Written without port drivers, since a timing model counts the driver's
# delay into every arc and so hides hold at the top.

# Clock
set lane_period 1250
create_clock -name clk -period $lane_period [get_ports clk]

# Scan enable
# Held at 0 as in the functional mode, so the views carry functional arcs.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/common.sdc

set lane_outside_share 0.60
source flow/sdc/vfpu_lane.ports.sdc
