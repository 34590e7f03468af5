# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]

# scan_en holds the control gate open, so ctl_clk and axil_clk follow clk.
set ctl_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *u_ctl_gate*]
set ctl_gate_output [get_pins -of_objects $ctl_gate -filter "direction == output"]
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 $ctl_gate_output

# The control reset synchronizer's own gate is open as well.
set sync_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *u_sync_gate*]
set sync_gate_output [get_pins -of_objects $sync_gate -filter "direction == output"]
create_generated_clock -name ctl_sync_clk -source [get_ports clk] -divide_by 1 $sync_gate_output

create_generated_clock -name axil_clk -source $ctl_gate_output -divide_by 1 [get_ports axil_clk]

# The forwarded clock port is an output too. No data path runs through it, and the delay against the gate
# output only marks it as constrained.
set_output_delay 0.0 -clock ctl_clk -reference_pin $ctl_gate_output [get_ports axil_clk]

# MODE
# Shift holds scan_en high, which opens every clock gate, and scan_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester keeps both resets released while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ctl_rst_n]

source [file join [file dirname [info script]] upe_interfaces.sdc]

# SCAN
set_input_delay 20.0 {*}$core_outside -max [get_ports scan_in*]
set_input_delay 0.0 {*}$core_outside -min [get_ports scan_in*]
set_output_delay 20.0 {*}$core_outside -max [get_ports scan_out*]
set_output_delay 0.0 {*}$core_outside -min [get_ports scan_out*]
