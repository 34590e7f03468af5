# EDGE STRIPS
# The strips between the macro rows and the core edge carry the macros' port 0 wiring and the nets that pass
# a cluster along its edge. Cells placed there trap their nets between the macros and the edge, so global
# placement keeps out of the strips. The blockages are soft because the strips hold tapped rows, and repair may
# still put a buffer there. The gaps between macros stay open for the address drivers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  }
  $blockage setSoft
}

# CHANNEL MOUTHS
# The two rows face each other only where they overlap in x, and every net that crosses the strip there enters
# that channel at one of its ends. Cells placed at the ends take the tracks that feed it, so a soft blockage of
# UPE_MOUTH_WIDTH on either side of each end, over the channel's height, keeps global placement away.
set mouth [ord::microns_to_dbu $::env(UPE_MOUTH_WIDTH)]
set south_east [$core xMin]
set north_west [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set north_west [expr {min($north_west, [$box xMin])}]
  } else {
    set south_east [expr {max($south_east, [$box xMax])}]
  }
}
if {$north_west >= $south_east} {
  error "edge_blockages: the macro rows do not overlap"
}
set channel_low [$core yMin]
set channel_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $north_west || [$box xMin] >= $south_east} {
    continue
  }
  if {[$box yMin] > $middle} {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  } else {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  }
}
foreach end [list $north_west $south_east] {
  set blockage [odb::dbBlockage_create $block [expr {$end - $mouth}] $channel_low [expr {$end + $mouth}] $channel_high]
  $blockage setSoft
}
puts "channel x [ord::dbu_to_microns $north_west] to [ord::dbu_to_microns $south_east], y [ord::dbu_to_microns $channel_low] to [ord::dbu_to_microns $channel_high] um"
