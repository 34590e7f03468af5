# A global route from scratch of a finished database, with the layer adjustments given as pairs in
# DIAGNOSIS_ADJUSTMENTS, to see how much of the overflow the route itself decides.
read_db $::env(DIAGNOSIS_DB)
set_thread_count 4
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $::env(DIAGNOSIS_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 100 -allow_congestion
