# LAYERS
# Signals stay on met1 to met4, and the clock on met3 and met4. Lower layers keep more of their tracks back
# than the stock 20%, which spreads the cell-level wiring and shortens detailed routing.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(UPE_HOOKS)/pad_tie_cells.tcl
