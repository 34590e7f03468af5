# LIBRARIES OF THE UPDATED KIT
set kit $::env(ECO_KIT)
set steps $::env(ECO_STEPS)
set results $::env(ECO_RESULTS)
file mkdir $steps $results
set_thread_count $::env(ECO_THREADS)

define_corners ss ff
foreach {corner lib} [list ss $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib ff $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib] {
  read_liberty -corner $corner $lib
  foreach macro_lib $::env(ECO_SRAM_LIBS) {
    read_liberty -corner $corner $macro_lib
  }
}

# Outline, pin shapes and macros, which the ECO must leave exactly as they are.
proc frame {block} {
  set frame [dict create]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  dict set frame die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict set frame core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set frame "pin [$bterm getName]" [lsort $shapes]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set frame "macro [$inst getName]" [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $frame
}

proc banned_instances {block masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

