# vfpu_slot, functional mode

# Clocks
# clk and axi_clk come from one PLL with rising edges aligned. They are
# related, so every path between them is timed and no group separates them.
set slot_core_period 1250
set slot_register_period 2500
create_clock -name clk -period $slot_core_period [get_ports clk]
create_clock -name axi_clk -period $slot_register_period [get_ports axi_clk]

# Ports of the core's registers, for the one path from pin to pin
create_clock -name slot_ports -period $slot_core_period

# Scan enable
# Held at 0 because the slot shifts only in the shift mode, and the clock
# gates' test enable must not open them in functional timing.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/common.sdc
source flow/sdc/drivers.sdc

# Shares of each clock's period outside the slot
array set slot_share {
    default   0.50
    issue_in  0.45
    issue_out 0.40
    load      0.50
    result    0.40
    axi       0.55
}
source flow/sdc/vfpu_slot.ports.sdc
