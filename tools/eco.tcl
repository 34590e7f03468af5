# HOLD REPAIR
# Only ends under the margin are padded. By default the layout tool also pads ends that already meet it,
# which added 3,662 buffers for 208 ends under the margin in the first round.
proc repair_hold {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
}

# ROUTE BOUNDS
# A bounded net is routed first through crowded gcells and gives way last.
proc bound_route {net length} {
  set_net_routing -max_length $length [get_nets [list [$net getName]]]
}
