# LAYERS
# Signals stay on met1 to met4. Lower layers keep more of their tracks back than the stock 20%, which spreads
# the cell-level wiring and shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(UPE_HOOKS)/pad_tie_cells.tcl
