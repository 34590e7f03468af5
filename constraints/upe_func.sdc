# CLOCKS
create_clock -name clk -period 12.8 [get_ports clk]

# The control gate opens on every second clk cycle, so ctl_clk is high for the first 6.4 ns of a 25.6 ns cycle.
set ctl_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *u_ctl_gate*]
set ctl_gate_output [get_pins -of_objects $ctl_gate -filter "direction == output"]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $ctl_gate_output

# The control reset synchronizer has a gate of its own, which opens with ctl_clk and stays open only while
# both resets hold the divider. Its flops are then in reset, so the gate is timed as a copy of ctl_clk.
set sync_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *u_sync_gate*]
set sync_gate_output [get_pins -of_objects $sync_gate -filter "direction == output"]
create_generated_clock -name ctl_sync_clk -source [get_ports clk] -edges {1 2 5} $sync_gate_output

# The AXI4-Lite master outside is clocked by the forwarded copy, timed at the port.
create_generated_clock -name axil_clk -source $ctl_gate_output -divide_by 1 [get_ports axil_clk]

# The forwarded clock port is an output too. No data path runs through it, and the delay against the gate
# output only marks it as constrained.
set_output_delay 0.0 -clock ctl_clk -reference_pin $ctl_gate_output [get_ports axil_clk]

# MODE
# Functional use holds both test inputs low, which keeps every clock gate on its enable and the reset
# synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] upe_interfaces.sdc]

# RESETS
# Both resets are sampled by two-flop synchronizers on clk, so neither input has a timed relation to the
# clock. The bound keeps the wires to the first stages within one clk cycle, and hold is not checked.
set resets [get_ports {rst_n ctl_rst_n}]
set_input_delay 0.0 -clock clk $resets
set_max_delay 12.8 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN
set_input_delay [expr {0.4 * 12.8}] {*}$core_outside -max [get_ports scan_in*]
set_input_delay 0.0 {*}$core_outside -min [get_ports scan_in*]
set_output_delay [expr {0.4 * 12.8}] {*}$core_outside -max [get_ports scan_out*]
set_output_delay 0.0 {*}$core_outside -min [get_ports scan_out*]
