# CROSSINGS
# For every cut in UPE_CUT_X (um), each net whose routing guides span the cut is listed once, with the height
# of its horizontal guide there and the units of the cells on it. A net without guides is judged by its pins.
read_db $::env(UPE_CUT_DB)
set block [ord::get_db_block]
set cuts [lmap x $::env(UPE_CUT_X) { ord::microns_to_dbu $x }]
set horizontal {met1 met3}

set out [open $::env(UPE_CUT_OUT) w]
puts $out "cut_x,net,y,units"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend boxes [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend boxes [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set units {}
  foreach cut $cuts {
    if {$cut <= $low || $cut >= $high} {
      continue
    }
    if {![llength $units]} {
      foreach term [$net getITerms] {
        set name [[$term getInst] getName]
        if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
          lappend units $unit
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend units port
      }
      set units [lsort -unique $units]
      if {![llength $units]} {
        set units logic
      }
    }
    # Height of the crossing: the horizontal guide over the cut, else any box over it.
    set y ""
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      if {$x_low <= $cut && $cut < $x_high && ($layer in $horizontal || $y eq "")} {
        set y [expr {($y_low + $y_high) / 2}]
        if {$layer in $horizontal} {
          break
        }
      }
    }
    if {$y eq ""} {
      set y [expr {([lindex $boxes 0 2] + [lindex $boxes 0 4]) / 2}]
    }
    puts $out "[ord::dbu_to_microns $cut],[$net getName],[ord::dbu_to_microns $y],[join $units +]"
  }
}
close $out
