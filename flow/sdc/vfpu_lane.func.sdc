# vfpu_lane, functional mode

# Clock
set lane_period 1250
create_clock -name clk -period $lane_period [get_ports clk]

# Scan enable
# Held at 0 because the lane shifts only in the shift mode, and the clock
# gates' test enable must not open them in functional timing.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/common.sdc
source flow/sdc/drivers.sdc

# Lane 40%, top 50%, and 10% kept between the levels
set lane_outside_share 0.60
source flow/sdc/vfpu_lane.ports.sdc
