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
