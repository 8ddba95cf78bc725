# vfpu_lane, scan shift mode

# Clock
set lane_period 10000
create_clock -name clk -period $lane_period [get_ports clk]

# Scan enable
# Held at 1 because this mode times only the shift itself, with every flop
# taking its scan input and every clock gate forced open.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/common.sdc
source flow/sdc/drivers.sdc

set lane_outside_share 0.50
source flow/sdc/vfpu_lane.ports.sdc
