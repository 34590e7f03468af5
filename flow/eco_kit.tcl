source [file join [file dirname [info script]] eco_kit_views.tcl]

# CLOSED DATABASE
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $kit/setRC.tcl
source $::env(UPE_HOOKS)/pre_global_route.tcl

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc count_by_master {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

set start_places [cell_places $block]
set start_frame [frame $block]
set macro_states [lsort -unique [lmap {item place} [dict filter $start_frame key macro*] { lindex $place end }]]
puts "macros: [dict size [dict filter $start_frame key macro*]], placement status $macro_states"

# BANNED MASTERS
# The kit's list may hold names or patterns. Every banned master of the database is found from it.
set banned {}
set patterns {}
set list_file [open $kit/dont_use.txt]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  lappend patterns {*}$line
}
close $list_file
if {![llength $patterns]} {
  error "the kit's dont_use list is empty"
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        lappend banned [$master getName]
        break
      }
    }
  }
}
set found [banned_instances $block $banned]
puts "banned instances in the closed database: [llength $found]"
dict for {name count} [count_by_master $found] {
  puts [format "  %-32s %6d" $name $count]
}

# REPLACEMENTS
# Scan flops take the next drive of the same cell. A four-input AND-OR-invert or OR-AND-invert cell takes the
# five-input cell of its family at the same drive, with the extra input tied inactive (low into an AND-OR,
# high into an OR-AND), so that it stays one inverting stage. The two cells with inverted inputs have no such
# family, and become the non-inverting cell followed by an inverter of the old drive. The delay cell takes the
# next longer one of the same footprint, so that hold paths keep at least their delay.
proc allowed_master {db banned name} {
  set master [$db findMaster $name]
  if {$master eq "NULL" || $name in $banned || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $master
}

set wider {
  a22oi {a221oi C1 low}
  a211oi {a2111oi D1 low}
  a31oi {a311oi C1 low}
  o22ai {o221ai C1 high}
  o211ai {o2111ai D1 high}
  o31ai {o311ai C1 high}
}
set plan [dict create]
foreach name [lsort -unique [lmap inst $found { [$inst getMaster] getName }]] {
  set replacement ""
  if {[regexp {^(sky130_fd_sc_hd__s(?:e)?df\w+)_1$} $name -> base]} {
    foreach drive {2 4} {
      if {[allowed_master $db $banned ${base}_$drive] ne ""} {
        set replacement [list resize ${base}_$drive]
        break
      }
    }
    # The negative-edge flop with reset has no larger drive. The one with set and reset, set held inactive, is
    # the same function on the same pins.
    if {$replacement eq "" && $name eq "sky130_fd_sc_hd__sdfrtn_1"} {
      set replacement [list set_high sky130_fd_sc_hd__sdfbbn_2]
    }
  } elseif {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $name -> family drive] && [dict exists $wider $family]} {
    lassign [dict get $wider $family] cell pin level
    set replacement [list widen sky130_fd_sc_hd__${cell}_$drive $pin $level]
  } elseif {[regexp {^(sky130_fd_sc_hd__(?:a2bb2o|o2bb2a))i_(\d+)$} $name -> base drive]} {
    set replacement [list split ${base}_[expr {$drive >= 4 ? 2 : 1}] sky130_fd_sc_hd__inv_$drive]
  } elseif {$name eq "sky130_fd_sc_hd__dlygate4sd1_1"} {
    set replacement [list resize sky130_fd_sc_hd__dlygate4sd2_1]
  }
  if {$replacement eq ""} {
    error "no replacement for the banned cell $name"
  }
  set masters [lindex $replacement 1]
  if {[lindex $replacement 0] eq "split"} {
    lappend masters [lindex $replacement 2]
  } elseif {[lindex $replacement 0] ne "resize"} {
    lappend masters sky130_fd_sc_hd__conb_1
  }
  foreach new $masters {
    if {[allowed_master $db $banned $new] eq ""} {
      error "the replacement $new of $name is banned or not in the kit"
    }
  }
  dict set plan $name $replacement
  puts "replace $name by [lrange $replacement 1 end] ([lindex $replacement 0])"
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setOrient [$neighbour getOrient]
  if {[$neighbour getOrient] in {MY R180}} {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {$x + [[$neighbour getMaster] getWidth]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [$neighbour getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

proc take_place {inst location orient group} {
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# Takes the old instance's connections and place, and removes it, so that the new cell can keep its name.
proc take_apart {inst} {
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  set place [list [$inst getLocation] [$inst getOrient] [$inst getGroup]]
  odb::dbInst_destroy $inst
  return [list $connections {*}$place]
}

# Each pin is joined to the net that the old cell had on the pin of that name.
proc connect_like {inst connections {skip {}}} {
  foreach {pin net} $connections {
    if {$pin in $skip} {
      continue
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    $term connect $net
  }
}

# Tied inputs share one tie cell in each square of 20 um, which keeps the tie nets short.
set ties [dict create]
proc tie_net {block db inst level} {
  global ties
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu 20]
  set square "[expr {$x / $reach}]_[expr {$y / $reach}]"
  if {![dict exists $ties $square]} {
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie_$square]
    place_beside $tie $inst
    set low [odb::dbNet_create $block eco_tie_${square}_low]
    set high [odb::dbNet_create $block eco_tie_${square}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    dict set ties $square [list $low $high]
  }
  lassign [dict get $ties $square] low high
  return [expr {$level eq "low" ? $low : $high}]
}

# SWAP
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set replaced [dict create]
foreach inst $found {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set replacement [dict get $plan $old]
  set kind [lindex $replacement 0]
  if {$kind eq "resize"} {
    if {![$inst swapMaster [$db findMaster [lindex $replacement 1]]]} {
      error "$name could not take [lindex $replacement 1]"
    }
  } elseif {$kind eq "widen"} {
    lassign $replacement kind cell pin level
    lassign [take_apart $inst] connections location orient group
    set gate [odb::dbInst_create $block [$db findMaster $cell] $name]
    connect_like $gate $connections
    take_place $gate $location $orient $group
    [$gate findITerm $pin] connect [tie_net $block $db $gate $level]
  } elseif {$kind eq "split"} {
    lassign [take_apart $inst] connections location orient group
    set and_or [odb::dbInst_create $block [$db findMaster [lindex $replacement 1]] $name]
    set inverter [odb::dbInst_create $block [$db findMaster [lindex $replacement 2]] ${name}_inverter]
    set middle [odb::dbNet_create $block ${name}_noninverted]
    connect_like $and_or $connections {Y}
    [$and_or findITerm X] connect $middle
    [$inverter findITerm A] connect $middle
    [$inverter findITerm Y] connect [dict get $connections Y]
    take_place $and_or $location $orient $group
    place_beside $inverter $and_or
  } elseif {$kind eq "set_high"} {
    lassign [take_apart $inst] connections location orient group
    set flop [odb::dbInst_create $block [$db findMaster [lindex $replacement 1]] $name]
    connect_like $flop $connections
    take_place $flop $location $orient $group
    [$flop findITerm SET_B] connect [tie_net $block $db $flop high]
  }
  dict incr replaced $old
}
set left [banned_instances $block $banned]
if {[llength $left]} {
  error "[llength $left] banned instances are left after the swap"
}
write_db $steps/1_swap.odb

# LEGALIZE
# Replaced cells are wider and sit in rows that registers fill. Unchanged cells within a window of a replaced
# cell may give way, by no more than the window where the rows allow it, so that no cell has to travel far to
# a free site. Macros, pins, taps and the clock tree's cells are locked, and every cell gets its own status
# back after the placer.
proc changed_cells {block places} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc fixed_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  if {[string match -nocase {*clk*} [$master getName]]} {
    return 1
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Squares of the window's size that a box covers, grown by the given margin.
proc window_squares {box window margin} {
  set squares {}
  for {set x [expr {max(0, [$box xMin] - $margin) / $window}]} {$x <= ([$box xMax] + $margin) / $window} {incr x} {
    for {set y [expr {max(0, [$box yMin] - $margin) / $window}]} {$y <= ([$box yMax] + $margin) / $window} {incr y} {
      lappend squares $x,$y
    }
  }
  return $squares
}

proc legalize {block places} {
  set microns $::env(ECO_LEGAL_WINDOW)
  set window [ord::microns_to_dbu $microns]
  set changed [dict create]
  set near [dict create]
  foreach inst [changed_cells $block $places] {
    dict set changed $inst 1
    foreach square [window_squares [$inst getBBox] $window $window] {
      dict set near $square 1
    }
  }
  set before [dict create]
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      continue
    }
    dict set before $inst [$inst getLocation]
    if {[dict exists $changed $inst]} {
      continue
    }
    set movable 0
    if {$status eq "PLACED" && ![fixed_cell $inst]} {
      foreach square [window_squares [$inst getBBox] $window 0] {
        if {[dict exists $near $square]} {
          set movable 1
          break
        }
      }
    }
    if {$movable} {
      incr free
    } else {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  puts "legalize: [dict size $changed] changed cells, $free unchanged neighbours free to move by $microns um"

  # A tie cell abutting some cells breaks the implant rule npc.2, so it keeps a site clear on each side.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement $microns
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }

  set moved 0
  set farthest 0
  set farthest_cell ""
  dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance && ![dict exists $changed $inst]} {
      incr moved
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell [$inst getName]
    }
  }
  puts [format "legalize: %d unchanged cells moved, farthest move %.2f um (%s)" $moved \
    [ord::dbu_to_microns $farthest] $farthest_cell]
  check_placement -verbose
}

legalize $block $start_places
write_db $steps/2_legal.odb

# ROUTES
# The swap moves pins on more than half of the nets, flops and clock leaves included. Routed around the kept
# wires of the rest, those nets left the detailed router with over 100,000 violations that it did not clear,
# so every signal net is routed anew, globally here and then in detail.
proc touched_nets {block places} {
  set touched [dict create]
  foreach inst [changed_cells $block $places] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return [dict values $touched]
}

# The clock tree's kept nets (trunk, taps, branches) join only clock cells, which the swap and the placer leave
# in place, so their wires stay as the closed database has them. Routed again with every other net, three
# trunk nets took 280 to 440 um of met1 and the slow corner's insertion delay rose from 3.6 to 4.5 ns. A kept
# net whose cells did change is routed anew like the rest.
set touched [touched_nets $block $start_places]
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set signal_nets 0
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
    if {[$net isDoNotTouch] && [$net getWire] ne "NULL" && ![dict exists $touched_names [$net getName]]} {
      incr kept_nets
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "nets touched by the swap: [llength $touched] of $signal_nets"
puts "clock tree nets kept with their wires: $kept_nets"
global_route
write_db $steps/3_global_route.odb

# TIMING AT THE NEW CAPACITANCE
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report $::env(ECO_REPORTS)/eco_kit.rpt
file delete $report
proc timing_summary {report title} {
  set lines [list "" [string toupper $title]]
  foreach corner {ss ff} {
    lappend lines [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  lappend lines "slew, capacitance and fanout misses: [sta::max_slew_violation_count]\
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
  tee -file $report -append [list puts [join $lines "\n"]]
  tee -file $report -append {report_tns -digits 3}
}
timing_summary $report "after the swap, global routes"

# Every call is checked against the router's own report, which is empty on a clean route. A route left with
# violations goes on from its wires, and the last try first takes up the wires of every net at a marker.
proc route_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report"
  }
  set count 0
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

proc route_in_detail {block} {
  set report $::env(ECO_REPORTS)/eco_kit_drc.rpt
  set options [list -output_drc $report -or_seed $::env(ECO_SEED) -verbose 1]
  if {$::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend options -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  set tries $::env(ECO_ROUTE_TRIES)
  for {set try 1} {1} {incr try} {
    file delete $report
    detailed_route {*}$options
    if {[check_antennas]} {
      repair_antennas -ratio_margin 30
      file delete $report
      detailed_route {*}$options
    }
    lassign [route_violations $report] count nets
    puts "detailed route $try: $count violations"
    if {!$count} {
      break
    }
    if {$try >= $tries} {
      error "$count routing violations are left after $try detailed routes"
    }
    if {$try == $tries - 1} {
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "wires taken up on [llength $nets] nets at the markers"
    }
  }
  check_antennas -report_file $::env(ECO_REPORTS)/eco_kit_antennas.rpt
}

# DETAILED ROUTING
# Global routes price the long nets of this die about 1 ns slower than extraction does, and a repair on them
# added about 10,000 changes and a third more overflow. Repair therefore waits for the routed wires.
route_in_detail $block
write_db $steps/4_route.odb

# HANDOVER
# The flow's own routed repair takes the database from here. The finishing script compares its result with
# the closed database's outline, pins and macros, and checks the banned masters again.
write_sdc $steps/4_route.sdc
set handover [open $steps/handover.tcl w]
puts $handover [list set start_frame $start_frame]
puts $handover [list set banned $banned]
puts $handover [list set replaced $replaced]
close $handover
