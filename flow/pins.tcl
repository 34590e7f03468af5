proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# MACRO ROWS
# Pins keep clear of the rows, so that no pin wire has to pass round a macro or through its edge strip.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]
set south_top 0
set south_east 0
set north_bottom $die_height
set north_west $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] > $middle} {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set north_west [expr {min($north_west, [ord::dbu_to_microns [$box xMin]])}]
  } else {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    set south_east [expr {max($south_east, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set clearance 20

# WEST: link layer above the lookup row, clock at the middle of the edge, resets
set_io_pin_constraint -region left:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names clk
set_io_pin_constraint -region left:[expr {$south_top + $clearance}]-[expr {$die_height - $clearance}] \
  -pin_names [port_names {link_rx_* link_tx_* rst_n ctl_rst_n}]

# EAST: DMA fabric and descriptor memory, below the buffer row
set_io_pin_constraint -region right:$clearance-[expr {$north_bottom - $clearance}] \
  -pin_names [port_names {m_axis_* s_axis_* ctx_req_* ctx_rsp_*}]

# NORTH: control, west of the buffer row over the control block
set control_east [expr {$north_west - 50}]
set_io_pin_constraint -region top:[expr {$control_east - 400}]-$control_east -pin_names [port_names {s_axil_* axil_clk}]

# SOUTH: scan, east of the lookup row
set_io_pin_constraint -region bottom:[expr {$south_east + 50}]-[expr {$die_width - 50}] -pin_names [port_names {scan_*}]
