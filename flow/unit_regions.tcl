# UNIT REGIONS
# Left alone, global placement packs most of the design into one column east of the lookup macros, link
# registers and port registers included. Fences hold the units that have a fixed home to the floorplan's bands,
# found by the register names that synthesis keeps, and take their unnamed logic along by connection.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Band edges come from the macro rows of the two clusters.
set lookup_west [$core xMax]
set lookup_east [$core xMin]
set buffer_west [$core xMax]
set buffer_east [$core xMin]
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
    set buffer_east [expr {max($buffer_east, [$box xMax])}]
  }
}
if {$lookup_west >= $lookup_east || $buffer_west >= $buffer_east} {
  error "unit_regions: the lookup or buffer macros were not found"
}

# BANDS
# Control takes a block of the middle under the AXI4-Lite pins on the north edge. The rest of the middle stays
# open to the units that the placer places.
set control_x [expr {($lookup_east + $buffer_west) / 2}]
set control_half_width [ord::microns_to_dbu 250]
set bands [dict create \
  west   [list [$core xMin] $lookup_west] \
  middle [list [expr {$control_x - $control_half_width}] [expr {$control_x + $control_half_width}]] \
  buffer [list $buffer_west $buffer_east] \
  east   [list $buffer_east [$core xMax]]]
set control_depth [ord::microns_to_dbu 400]

# MEMBERS
# Link input, header decode and the clock divider sit at the west edge by the clock pin, control in the middle
# under its pins, the packet buffer control between its macros, and the DMA and context port registers at the
# east edge. The lookup pipeline, stage R, the slots and the swap engine are left to the placer, because the
# lookup channel routes only a few hundred nets across and overflows when it is filled. The link transmit
# registers follow stage R, whose response reaches them in the same cycle through the empty response queue.
set members {
  west {u_rx.* u_hdr.* u_clocks.*}
  middle {u_ctl.*}
  east {u_outp.m_axis_* u_outp.output_skid_* u_outp.hold_* u_outp.east_* u_outp.u_output_gate.* u_outp.u_skid_gate.*
    u_outp.u_hold_gate.* u_outp.u_east_gate.* u_inp.input_* u_inp.s_axis_tready* u_swap.g_port_entry* u_swap.port_*
    u_swap.ctx_rsp_ready*}
  buffer {u_inp.*}
}

# SEEDS
# The first band whose patterns match a register takes it, so the east band goes ahead of the buffer band's
# catch-all.
set order {west middle east buffer}
set labels [dict create]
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
set edge [ord::microns_to_dbu $::env(UPE_REGION_EDGE)]
set gap [ord::microns_to_dbu $::env(UPE_REGION_GAP)]
set groups [dict create]
foreach band $order {
  lassign [dict get $bands $band] x_low x_high
  set x_low [expr {$x_low == [$core xMin] ? $x_low + $edge : $x_low + $gap / 2}]
  set x_high [expr {$x_high == [$core xMax] ? $x_high - $edge : $x_high - $gap / 2}]
  set y_low [expr {$band eq "middle" ? [$core yMax] - $edge - $control_depth : [$core yMin] + $edge}]
  set region [odb::dbRegion_create $block unit_$band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high [expr {[$core yMax] - $edge}]
  dict set groups $band [odb::dbGroup_create $region unit_$band]
  dict set bands $band [list $x_low $x_high]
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

foreach band $order {
  if {![dict exists $counts $band]} {
    error "unit_regions: no cell in the $band band"
  }
  lassign [dict get $bands $band] x_low x_high
  puts [format "unit region %-6s %6d cells, %6.0f um2, x %7.1f to %7.1f um" $band [dict get $counts $band] \
    [expr {[dict get $areas $band] / [ord::microns_to_dbu 1] ** 2}] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
}
