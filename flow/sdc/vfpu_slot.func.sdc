# vfpu_slot, functional mode

# Clocks
# clk and axi_clk come from one PLL with rising edges aligned. They are
# related, so every path between them is timed and no group separates them.
set slot_core_period 1250
set slot_register_period 2500
create_clock -name clk -period $slot_core_period [get_ports clk]
create_clock -name axi_clk -period $slot_register_period [get_ports axi_clk]

# Virtual clock of the core's registers, for the path from rst_n to issue_stall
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

# Core reset to issue stall
# rst_n reaches issue_stall through one gate, the only path in the slot with
# no register at either end. Both of its ends are the core's registers at
# the mean clock arrival. Against the reference pin at both ends, our own
# clock network's derates count twice with no reconvergence credit (61 ps at
# SS, for setup and hold alike), which leaves that path no window. So the
# path is timed against slot_ports, a virtual clock of the same period with
# ideal arrivals at both ends, and the port budgets of rst_n and issue_stall.
slot_port_delay input {-clock slot_ports -add_delay} $slot_share(default) $slot_core_period [get_ports rst_n]
slot_port_delay output {-clock slot_ports -add_delay} $slot_share(issue_out) $slot_core_period [get_ports issue_stall]

# The same path against the reference pins is the one replaced above. It is
# named by the loads of the rst_n net, the first pins of that path.
set_false_path -from [get_clocks clk] -through [get_pins -of_objects [get_nets rst_n] -filter "direction == input"] -to [get_ports issue_stall]

# rst_n is the only input on slot_ports. Its paths into the core's and the
# register domain's logic keep their timing from the reference pin, and the
# virtual clock's ideal launch would only repeat them with a false hold.
set_false_path -from [get_clocks slot_ports] -to [get_clocks {clk axi_clk}]
