# EDGE STRIPS
# The strips between the macro rows and the core edge carry the macros' port 0 wiring and the nets that pass
# a cluster along its edge. Cells placed there trap their nets between the macros and the edge, so global
# placement keeps out of the strips. The blockages are soft because the strips hold tapped rows, and repair may
# still put a buffer there. The gaps between macros stay open for the address drivers. The strips of the
# context macros hold the fences of their port 0 capture registers instead, which keep other cells out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_lookup.u_context_*.u_macro [$inst getName]]} {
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
# Every net that enters the lookup channel passes its two ends, and cells placed there take the tracks that
# the channel is fed by. A soft blockage of UPE_MOUTH_WIDTH on either side of each end, over the channel's
# height, keeps global placement away from them. The buffer row has no channel.
set mouth [ord::microns_to_dbu $::env(UPE_MOUTH_WIDTH)]
foreach cluster {u_lookup.*} {
  set west [$core xMax]
  set east [$core xMin]
  set channel_low [$core yMin]
  set channel_high [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $cluster [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMin] > $middle} {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    } else {
      set channel_low [expr {max($channel_low, [$box yMax])}]
    }
  }
  foreach end [list $west $east] {
    set blockage [odb::dbBlockage_create $block [expr {$end - $mouth}] $channel_low [expr {$end + $mouth}] $channel_high]
    $blockage setSoft
  }
}
