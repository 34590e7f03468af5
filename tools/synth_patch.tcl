lassign $argv netlist top
set sources [lrange $argv 2 end]

# LIBRARIES
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $::env(UPE_TECH_LEF)
read_lef $::env(UPE_CELL_LEF)
set_dont_use $::env(UPE_DONT_USE)

# RULES
# The patch is joined to a netlist inside the block, so its ports get no buffers.
set_thread_count $::env(UPE_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer -none

# DESIGN
read_rtl -top $top {*}$sources
synthesize
report_results
report_cell_usage -flat
write_netlist -flat $netlist
