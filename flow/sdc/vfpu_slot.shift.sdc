# vfpu_slot, scan shift mode

# Clocks
# Both clocks shift at 10 ns from the same source, rising edges aligned.
set slot_core_period 10000
set slot_register_period 10000
create_clock -name clk -period $slot_core_period [get_ports clk]
create_clock -name axi_clk -period $slot_register_period [get_ports axi_clk]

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

# Issue stall from rst_n
# Shift gives each port half the period, which leaves a path from pin to pin
# no time at all. The core issues nothing while the slot shifts and does not
# read issue_stall, so this path is not timed in this mode.
set_false_path -from [get_ports rst_n] -to [get_ports issue_stall]
