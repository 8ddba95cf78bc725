# vfpu_slot port budgets, shared by its modes
# Every port gets exactly one delay of each kind. Once the clock tree is
# built the delays carry a reference pin, and such a delay can't be replaced
# by a later, narrower command.

source /opt/signoff/sdc.tcl
set slot_core [at_mean_arrival clk]
set slot_register [at_mean_arrival axi_clk]

proc slot_port_delay {direction clock_words share period ports} {
    set_${direction}_delay {*}$clock_words -max [expr {$share * $period}] $ports
    set_${direction}_delay {*}$clock_words -min 0 $ports
}

# Interfaces with budgets of their own
set slot_issue_inputs [get_ports {issue_valid issue_instr[*]}]
set slot_load_inputs [get_ports load_*]
set slot_axi_inputs [get_ports s_axi_* -filter "direction == input"]
set slot_axi_outputs [get_ports s_axi_* -filter "direction == output"]

slot_port_delay input $slot_core $slot_share(issue_in) $slot_core_period $slot_issue_inputs
slot_port_delay output $slot_core $slot_share(issue_out) $slot_core_period [get_ports issue_stall]
slot_port_delay input $slot_core $slot_share(load) $slot_core_period $slot_load_inputs
slot_port_delay output $slot_core $slot_share(result) $slot_core_period [get_ports result_*]
slot_port_delay input $slot_register $slot_share(axi) $slot_register_period $slot_axi_inputs
slot_port_delay output $slot_register $slot_share(axi) $slot_register_period $slot_axi_outputs

# Register domain's other ports
# Scan chain 4 x LANES + 1 holds the axi_clk registers, so its two scan
# ports follow that clock.
set slot_axi_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set slot_register_inputs [get_ports [list axi_rst_n "scan_in\[$slot_axi_chain\]"]]
set slot_register_outputs [get_ports "scan_out\[$slot_axi_chain\]"]

slot_port_delay input $slot_register $slot_share(default) $slot_register_period $slot_register_inputs
slot_port_delay output $slot_register $slot_share(default) $slot_register_period $slot_register_outputs

# Core domain's other ports
set slot_core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk axi_clk}] $slot_issue_inputs $slot_load_inputs $slot_axi_inputs $slot_register_inputs]]
set slot_core_outputs [delete_from_list [all_outputs] [concat [get_ports {issue_stall result_*}] $slot_axi_outputs $slot_register_outputs]]

slot_port_delay input $slot_core $slot_share(default) $slot_core_period $slot_core_inputs
slot_port_delay output $slot_core $slot_share(default) $slot_core_period $slot_core_outputs

