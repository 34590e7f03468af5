proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# MACRO ROWS
# East and north pins keep clear of the buffer row, so that no pin wire has to pass round a macro or through
# its edge strip. The rows come from the floorplan's macro places, because the pins are constrained again
# before the macros stand.
source $::env(UPE_MACRO_PLACES)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]
set lookup_east 0
set north_bottom $die_height
set north_west $die_width
foreach place $macro_places {
  lassign $place name x y orientation
  set master [[$block findInst $name] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  if {[string match u_lookup.* $name]} {
    set lookup_east [expr {max($lookup_east, $x + $width)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y)}]
    set north_west [expr {min($north_west, $x)}]
  }
}
set clearance 20

# WEST: link layer, clock at the middle of the edge, resets
set_io_pin_constraint -region left:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names clk
set_io_pin_constraint -region left:* -pin_names [port_names {link_rx_* link_tx_* rst_n ctl_rst_n}]

# EAST: DMA fabric and descriptor memory, below the buffer row
set_io_pin_constraint -region right:$clearance-[expr {$north_bottom - $clearance}] \
  -pin_names [port_names {m_axis_* s_axis_* ctx_req_* ctx_rsp_*}]

# NORTH: control, between the lookup cluster and the buffer row
set_io_pin_constraint -region top:[expr {$lookup_east + 20}]-[expr {$north_west - 20}] \
  -pin_names [port_names {s_axil_* axil_clk}]

# SOUTH: scan, east of the lookup cluster
set_io_pin_constraint -region bottom:[expr {$lookup_east + 50}]-[expr {$die_width - 50}] -pin_names [port_names {scan_*}]
