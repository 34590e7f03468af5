proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]

# WEST: link layer, clock at the middle of the edge, resets
set_io_pin_constraint -region left:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names clk
set_io_pin_constraint -region left:* -pin_names [port_names {link_rx_* link_tx_* rst_n ctl_rst_n}]

# EAST: DMA fabric and descriptor memory
set_io_pin_constraint -region right:* -pin_names [port_names {m_axis_* s_axis_* ctx_req_* ctx_rsp_*}]

# NORTH: control
set_io_pin_constraint -region top:* -pin_names [port_names {s_axil_* axil_clk}]

# SOUTH: scan
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]
