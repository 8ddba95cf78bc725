# vfpu_slot, scan shift mode

# Clocks
# Both clocks shift at 10 ns from the same source, rising edges aligned.
set slot_core_period 10000
set slot_register_period 10000
create_clock -name clk -period $slot_core_period [get_ports clk]
create_clock -name axi_clk -period $slot_register_period [get_ports axi_clk]

# Ports of the core's registers, for the one path from pin to pin
create_clock -name slot_ports -period $slot_core_period

# Scan enable
# Held at 1 because this mode times only the shift itself, with every flop
# taking its scan input and every clock gate forced open.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/common.sdc
source flow/sdc/drivers.sdc

array set slot_share {
    default   0.50
    issue_in  0.50
    issue_out 0.50
    load      0.50
    result    0.50
    axi       0.50
}
source flow/sdc/vfpu_slot.ports.sdc
