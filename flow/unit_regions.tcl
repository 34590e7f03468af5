# UNIT REGIONS
# Left alone, global placement packs most of the design into one column, link registers and port registers
# included. Fences hold the units that have a fixed home to the floorplan's bands, found by the register names
# that synthesis keeps, and take their unnamed logic along by connection.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge [ord::microns_to_dbu $::env(UPE_REGION_EDGE)]
set gap [ord::microns_to_dbu $::env(UPE_REGION_GAP)]
set clearance [ord::microns_to_dbu 40]

# Band edges come from the macros: the lookup cluster's two rows at the west and the buffer row along the
# north edge at the east.
set lookup_west [$core xMax]
set lookup_east [$core xMin]
set buffer_west [$core xMax]
set buffer_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_lookup.* [$inst getName]]} {
    set lookup_west [expr {min($lookup_west, [$box xMin])}]
    set lookup_east [expr {max($lookup_east, [$box xMax])}]
  } elseif {[string match u_inp.* [$inst getName]]} {
    set buffer_west [expr {min($buffer_west, [$box xMin])}]
    set buffer_bottom [expr {min($buffer_bottom, [$box yMin])}]
  }
}
if {$lookup_west >= $lookup_east || $buffer_west == [$core xMax]} {
  error "unit_regions: the lookup or buffer macros were not found"
}

# BANDS
# Each band is a box. The west band holds the link side, control stands under the AXI4-Lite pins between
# the lookup cluster and the buffer row, and the buffer control and the port registers stand under the east
# part of the buffer row. The lookup channel and the space under the west end of the buffer row stay open to
# the stream core, the OUT path and the link transmit side, which the placer places. A fence only keeps other
# cells out, so the buffer band is kept to about a third of the strip.
set low [expr {[$core yMin] + $edge}]
set high [expr {[$core yMax] - $edge}]
set under_buffer [expr {$buffer_bottom - $clearance}]
set east_low_x [expr {[$core xMax] - [ord::microns_to_dbu 250]}]
set buffer_low_x [expr {$lookup_east + [ord::microns_to_dbu $::env(UPE_STREAM_CORE_WIDTH)]}]
set bands [dict create \
  west    [list [expr {[$core xMin] + $edge}] $low [expr {$lookup_west - $gap}] $high] \
  control [list [expr {$lookup_east + $gap}] [expr {$high - [ord::microns_to_dbu 400]}] [expr {$buffer_west - $gap}] $high] \
  buffer  [list $buffer_low_x $low [expr {$east_low_x - $gap}] $under_buffer] \
  east    [list $east_low_x $low [expr {[$core xMax] - $edge}] $under_buffer]]

# MEMBERS
# Link input, header decode and the clock divider sit at the west edge by the clock pin, control under its
# pins, the DMA and context port registers at the east edge, and the packet buffer control under its macros.
# The read capture registers of every macro and the packet entry table, which the scheduler reads in full
# every cycle, stay free: the context and stream table captures are placed beside their pins, the packet
# buffers' towards the transmit path, and the entry table between the buffer and the scheduler. A fence
# beside the packet buffers' pins packed the stream core into the lookup channel. The layout of upe, signed
# off before the pattern named them, keeps them in the buffer band (UPE_PACKET_CAPTURE=buffer).
set members {
  free {*.u_context_*.port1_rdata* *.u_stream_table_*.port1_rdata*
    u_inp.g_entry*.stream_value* u_inp.g_entry*.length_value* u_inp.g_entry*.g_order* u_inp.entry_state*}
  west {u_rx.* u_hdr.* u_clocks.*}
  control {u_ctl.*}
  east {u_outp.m_axis_* u_outp.output_skid_* u_outp.hold_* u_outp.east_* u_outp.u_output_gate.* u_outp.u_skid_gate.*
    u_outp.u_hold_gate.* u_outp.u_east_gate.* u_inp.input_* u_inp.s_axis_tready* u_swap.g_port_entry* u_swap.port_*
    u_swap.ctx_rsp_ready*}
  buffer {u_inp.*}
}
set packet_capture *.u_packet_*.read_data*
switch $::env(UPE_PACKET_CAPTURE) {
  free { dict set members free [linsert [dict get $members free] 0 $packet_capture] }
  buffer { dict set members buffer [linsert [dict get $members buffer] 0 $packet_capture] }
  default { error "unit_regions: UPE_PACKET_CAPTURE is $::env(UPE_PACKET_CAPTURE), not free or buffer" }
}

# PORT 0 CAPTURE
# Port 0 read data settle after the falling edge too, so each context's port 0 capture registers and their clock
# gate are fenced into the edge strip over the span of the macro's port 0 data pins. Left free, the placer pulled them towards
# the swap engine, 580 to 2,190 um from the pins.
set captures {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![regexp {^u_lookup\.u_context_(\d+)\.u_macro$} [$inst getName] -> index]} {
    continue
  }
  set pins_low [$core xMax]
  set pins_high [$core xMin]
  foreach iterm [$inst getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set pins_low [expr {min($pins_low, [$pin xMin])}]
      set pins_high [expr {max($pins_high, [$pin xMax])}]
    }
  }
  set box [$inst getBBox]
  set strip_low [expr {max([$box xMin], $pins_low - $gap)}]
  set strip_high [expr {min([$box xMax], $pins_high + $gap)}]
  if {[$box yMin] > $core_middle} {
    set strip [list $strip_low [$box yMax] $strip_high [$core yMax]]
  } else {
    set strip [list $strip_low [$core yMin] $strip_high [$box yMin]]
  }
  dict set bands capture_$index $strip
  dict set members capture_$index [list u_lookup.u_context_$index.port0_rdata* u_lookup.u_context_$index.u_port0_gate.*]
  lappend captures capture_$index
}
if {[llength $captures] != 4} {
  error "unit_regions: found [llength $captures] context macros, not 4"
}

# SEEDS
# The first band whose patterns match a register takes it, so the east band goes ahead of the buffer band's
# catch-all.
set order [list {*}$captures free west control east buffer]
set labels [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] && ![string match *dlclkp* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  foreach band $order {
    foreach pattern [dict get $members $band] {
      if {[string match $pattern $name]} {
        dict set labels $inst $band
        dict incr taken $pattern
        break
      }
    }
    if {[dict exists $labels $inst]} {
      break
    }
  }
  if {![dict exists $labels $inst]} {
    dict set labels $inst free
  }
}

# A pattern that takes no register names a register that synthesis no longer keeps.
foreach band $order {
  foreach pattern [dict get $members $band] {
    if {![dict exists $taken $pattern]} {
      error "unit_regions: pattern $pattern of the $band band matches no register"
    }
  }
}

# LOGIC BY CONNECTION
# Registers of no band are free. Unnamed logic takes the band, or freedom, that most of its neighbours hold,
# one level of logic a round. Nets of many pins (clocks, resets, enables) say nothing about a cell's place and
# are skipped.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength $terms] > $::env(UPE_REGION_MAX_FANOUT)} {
    continue
  }
  set insts [lsort -unique [lmap term $terms { $term getInst }]]
  foreach inst $insts {
    dict lappend neighbours $inst {*}$insts
  }
}

set open {}
foreach inst [dict keys $neighbours] {
  if {![dict exists $labels $inst] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend open $inst
  }
}
for {set round 1} {$round <= 40 && [llength $open]} {incr round} {
  set found [dict create]
  set still_open {}
  foreach inst $open {
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $labels $other]} {
        dict incr votes [dict get $labels $other]
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend still_open $inst
    }
  }
  if {![dict size $found]} {
    break
  }
  set labels [dict merge $labels $found]
  set open $still_open
}
puts "unit regions: [llength [dict keys [dict filter $labels value free]]] cells free by connection, [llength $open] unconnected, after $round rounds"

# FENCES
# A region holds only its own cells, and buffers added later belong to none, so the bands leave a strip free
# along every core edge (port buffers) and between neighbours. The fences guide global placement only, and
# post_global_place.tcl removes them before repair and legalization.
set fenced [lsearch -all -inline -not -exact $order free]
set groups [dict create]
foreach band $fenced {
  lassign [dict get $bands $band] x_low y_low x_high y_high
  set region [odb::dbRegion_create $block unit_$band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  dict set groups $band [odb::dbGroup_create $region unit_$band]
}

set counts [dict create]
set areas [dict create]
foreach {inst band} $labels {
  if {$band eq "free"} {
    continue
  }
  [dict get $groups $band] addInst $inst
  dict incr counts $band
  set master [$inst getMaster]
  if {![dict exists $areas $band]} {
    dict set areas $band 0.0
  }
  dict set areas $band [expr {[dict get $areas $band] + [$master getWidth] * double([$master getHeight])}]
}

foreach band $fenced {
  if {![dict exists $counts $band]} {
    error "unit_regions: no cell in the $band band"
  }
  lassign [lmap value [dict get $bands $band] { ord::dbu_to_microns $value }] x_low y_low x_high y_high
  set area [expr {[dict get $areas $band] / [ord::microns_to_dbu 1] ** 2}]
  puts [format "unit region %-7s %6d cells, %6.0f um2, x %6.1f to %6.1f, y %6.1f to %6.1f um, %4.1f%% filled" $band \
    [dict get $counts $band] $area $x_low $x_high $y_low $y_high [expr {100 * $area / (($x_high - $x_low) * ($y_high - $y_low))}]]
}
