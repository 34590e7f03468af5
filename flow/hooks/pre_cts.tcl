source $::env(UPE_HOOKS)/pad_tie_cells.tcl
source $::env(UPE_ROOT)/flow/clock_trunk.tcl
