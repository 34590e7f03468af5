# MARGINS
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITION
# The SRAM views limit address and mask pins to 40 ps, which no cell meets at ss, and the run-time views drop
# that limit. The design-wide limit here holds those pins, and every other net, to a slew that a driver placed
# beside the macro can give.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# link layer, west edge
set link_ports [get_ports {link_rx_* link_tx_*}]
set_input_delay {*}$core_outside -max 5.8 [get_ports -filter "direction == input" $link_ports]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" $link_ports]
set_output_delay {*}$core_outside -max 5.8 [get_ports -filter "direction == output" $link_ports]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" $link_ports]

# AXI4-Stream, east edge
set stream_ports [get_ports {m_axis_* s_axis_*}]
set_input_delay {*}$core_outside -max 5.1 [get_ports -filter "direction == input" $stream_ports]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" $stream_ports]
set_output_delay {*}$core_outside -max 5.1 [get_ports -filter "direction == output" $stream_ports]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" $stream_ports]

# context port, east edge
set context_ports [get_ports {ctx_req_* ctx_rsp_*}]
set_input_delay {*}$core_outside -max 7.0 [get_ports -filter "direction == input" $context_ports]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" $context_ports]
set_output_delay {*}$core_outside -max 7.0 [get_ports -filter "direction == output" $context_ports]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" $context_ports]

# AXI4-Lite, north edge, against the forwarded clock at its port
set control_ports [get_ports s_axil_*]
set_input_delay -clock axil_clk -max 12.8 [get_ports -filter "direction == input" $control_ports]
set_input_delay -clock axil_clk -min 0.0 [get_ports -filter "direction == input" $control_ports]
set_output_delay -clock axil_clk -max 12.8 [get_ports -filter "direction == output" $control_ports]
set_output_delay -clock axil_clk -min 0.0 [get_ports -filter "direction == output" $control_ports]
