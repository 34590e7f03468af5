lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]

# LIBRARIES
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set views $::env(UPE_VIEWS)
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/sky130_sram_*.lib]] {
  read_liberty $lib
}
read_lef $::env(UPE_TECH_LEF)
read_lef $::env(UPE_CELL_LEF)
foreach lef [lsort [glob $views/sky130_sram_*.lef]] {
  read_lef $lef
}
set_dont_use $::env(UPE_DONT_USE)

# RULES
set_thread_count $::env(UPE_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# DESIGN
read_rtl -top upe {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates and the forwarding buffer stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist -flat $netlist
