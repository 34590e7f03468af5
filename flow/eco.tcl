source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# CONSTRAINTS ON THE TREE AS IT STANDS
# Port delays count from the mean clock arrival, which the router has moved since the tree was built, so the
# constraints are read again here, as sign-off reads them.
set ::clock_tree_built 1
source $::env(UPE_SDC)
set_propagated_clock [all_clocks]
source $::env(UPE_HOOKS)/pre_global_route.tcl
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set report $::env(REPORTS_DIR)/5_4_eco.rpt
file delete $report

# EXTRACTED PARASITICS
# The technology LEF gives the cuts no resistance, so they take the kit's figures for each cut before extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_and_report {spef report} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# TOOL SETTINGS
# The hold repair and the length bound of rerouted nets take the layout tool's own options from a script in
# tools/ where UPE_ECO_TOOL_TCL names one. Without it the plain commands run and nets are not bounded.
proc repair_hold {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
proc bound_route {net length} {}
if {[info exists ::env(UPE_ECO_TOOL_TCL)] && $::env(UPE_ECO_TOOL_TCL) ne ""} {
  source $::env(UPE_ECO_TOOL_TCL)
}

# The kit update bans the delay cell dlygate4sd1, so hold repair leaves it out.
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlygate4sd1_1]

# The kit-update ECO names every cell that the updated kit bans, so that no repair brings one back.
if {[info exists ::env(UPE_ECO_DONT_USE)] && $::env(UPE_ECO_DONT_USE) ne ""} {
  set_dont_use $::env(UPE_ECO_DONT_USE)
}

# Nets of the pins that the last report gives over the slew limit.
proc slew_violator_nets {block} {
  tee -variable text {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [list $name]]
    if {[llength $pin]} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
      dict lappend ::slow_pins [$net getName] $name
    }
  }
  return [dict values $nets]
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $places
}

# Every other cell is locked while the placer runs, so routed wires stay where they are.
proc legalize_changes {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(UPE_HOOKS)/pad_tie_cells.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets of new, moved and resized cells, and the extra nets given, lose their wires and are routed again.
# Each is bounded to twice the half perimeter of its pins, or that plus 100 um where longer, so that it goes
# first through the crowded middle of the die. Unbounded, new nets of 0.1 mm between their pins were routed
# over 2 mm round it and broke the slew limit in every round.
proc route_changes {block before extra_nets} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      set moved [expr {$master ne [$inst getMaster] || [list $x $y] ne [$inst getLocation]}]
    }
    if {$moved} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / $microns}]
    bound_route $net [format %.1f [expr {max(2 * $span, $span + 100)}]]
  }
  puts "nets rerouted: [dict size $touched]"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  if {[check_antennas]} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return [dict size $touched]
}

# Each round repairs on the wires that the round before routed.
for {set round 1} {$round <= $::env(UPE_ECO_ROUNDS)} {incr round} {
  extract_and_report $spef $report

  # STARTING POINT
  set before [cell_places $block]

  remove_fillers
  global_route -start_incremental

  # SLOW CLOCK NETS
  # A clock net whose registers see more than UPE_ECO_CLOCK_SLEW at the slow corner, or whose buffers see more
  # than the repair's own limit, gets a second driver of the same cell, fed from the same net, which takes the
  # sinks farther from the first. The arrival stays near that of the neighbours, where a buffer in series would
  # add a stage. Where UPE_ECO_CLONE_GATES is 1, a clock gate gets a copy on the same clock, enable and test
  # enable in the same way, unless its output is the source of a generated clock, which the constraints name.
  set register_slew_limit $::env(UPE_ECO_CLOCK_SLEW)
  set split_sinks [expr {[info exists ::env(UPE_ECO_SPLIT_SINKS)] ? $::env(UPE_ECO_SPLIT_SINKS) : 4}]
  set clone_gates [expr {[info exists ::env(UPE_ECO_CLONE_GATES)] && $::env(UPE_ECO_CLONE_GATES)}]
  set generated_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set generated_sources [get_full_name $source] 1
    }
  }
  set buffer_slew_limit [expr {$::env(UPE_ECO_MAX_SLEW) * (100 - $::env(UPE_ECO_SLEW_MARGIN)) / 100.0}]
  set split_nets {}
  foreach net [$block getNets] {
    # The trunk, tap and branch nets of the clock tree are built and balanced by script and kept whole.
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set sinks {}
    set over 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set slew [get_property $pin slew_max]
        set limit [expr {[[[$term getInst] getMaster] isSequential] ? $register_slew_limit : $buffer_slew_limit}]
        if {$slew > $limit} {
          set over 1
        }
        lappend sinks $term
      }
    }
    if {$driver eq "" || [llength $sinks] < $split_sinks || !$over} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set inputs {}
    foreach term [$driver_inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs [$term getNet]
      }
    }
    set gate [expr {$clone_gates && [string match *sdlclkp* [$master getName]]
      && ![dict exists $generated_sources [$driver_inst getName]/GCLK]}]
    if {!$gate && ([$master isSequential] || [llength $inputs] != 1)} {
      continue
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set far {}
    foreach term $sinks {
      lassign [[$term getInst] getLocation] x y
      lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "[$driver_inst getName]_split$round"
    set twin [odb::dbInst_create $block $master $name]
    set twin_net [odb::dbNet_create $block "[$net getName]_split$round"]
    $twin_net setSigType CLOCK
    foreach term [$driver_inst getITerms] {
      set twin_term [$twin findITerm [[$term getMTerm] getName]]
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set upper [$term getNet]
        set upper_kept [$upper isDoNotTouch]
        $upper setDoNotTouch 0
        $twin_term connect $upper
        $upper setDoNotTouch $upper_kept
      } elseif {[$term isOutputSignal]} {
        $twin_term connect $twin_net
      }
    }
    foreach entry $far {
      set term [lindex $entry 1]
      set sink [$term getInst]
      set kept [$sink isDoNotTouch]
      $sink setDoNotTouch 0
      $term disconnect
      $term connect $twin_net
      $sink setDoNotTouch $kept
    }
    $twin setDoNotTouch [$driver_inst isDoNotTouch]
    $twin setLocation [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    $twin setPlacementStatus PLACED
    puts "clock net [$net getName]: [llength $far] of [llength $sinks] sinks to $name"
    lappend split_nets $net
  }
  puts "clock nets split: [llength $split_nets]"

  # SLEW AND LOAD REPAIR
  # The test inputs are held constant in the functional constraints, so their trees carry no slew there. They
  # are freed for the repair, since the limits hold on them all the same.
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(UPE_ECO_SLEW_MARGIN) -cap_margin $::env(UPE_ECO_CAP_MARGIN)
  set_case_analysis 0 $test_ports

  # TIMING AFTER THE REPAIR
  # A buffer on a long routed net adds delay to its paths and a larger driver speeds others up, so setup is
  # repaired again to the margin kept for the kit update, and hold to the flow's margin. Hold is judged here
  # on the slow extraction, so the margin also covers the fast corner's shorter wires.
  repair_timing -setup -setup_margin $::env(UPE_ECO_SETUP_MARGIN)
  repair_hold

  # LEGALIZE AND ROUTE
  legalize_changes $block $before
  route_changes $block $before $split_nets
}

# SLEW AND HOLD AFTER THE LAST ROUND
# The nets that the last round's routing left over the slew limit lose their wires and are routed again, and
# the repair buffers those that still miss. Routing can also take a little hold slack from ends that the
# repair left at the margin. Both are repaired in up to UPE_ECO_SLEW_ROUNDS more rounds, which end early
# once a round changes nothing.
# The repair sizes a driver to the slew that its own wire estimate gives, which can pick a smaller cell than
# the extracted wire needs: four-input AND-OR-invert cells widened by the swap (a stack of four) came out at
# drive 0 and stayed at 0.8 to 1.5 ns through every round. A driver of a net that the extraction still gives
# over the limit therefore ends one drive above the cell it had when it was reported, and is kept from later
# repairs until the end: let free, the next round's repair took three of them back to drive 0.
proc drive_of {master_name} {
  if {[regexp {^(.+)_(\d+)$} $master_name -> base drive]} {
    return [list $base $drive]
  }
  return {}
}

proc usable_cell {name} {
  if {[get_lib_cells -quiet */$name] eq ""} {
    return 0
  }
  if {![info exists ::env(UPE_ECO_DONT_USE)]} {
    return 1
  }
  foreach pattern $::env(UPE_ECO_DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc slow_drivers {nets} {
  set drivers [dict create]
  foreach net $nets {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] && ![[$inst getMaster] isBlock]
          && (![$inst isDoNotTouch] || $inst in $::upsized_drivers)} {
        dict set drivers [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  return $drivers
}

proc upsize_drivers {block db drivers} {
  set upsized 0
  dict for {name reported} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [drive_of $reported] base drive
    lassign [drive_of [[$inst getMaster] getName]] now_base now_drive
    if {$base eq "" || $now_base ne $base || $now_drive > $drive} {
      continue
    }
    set larger {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
      set cell_name [get_property $cell name]
      lassign [drive_of $cell_name] cell_base cell_drive
      if {$cell_base eq $base && $cell_drive > $drive && [usable_cell $cell_name]} {
        lappend larger [list $cell_drive $cell_name]
      }
    }
    if {![llength $larger]} {
      puts "no larger drive for $name ($reported)"
      incr upsized [split_late_loads $block $inst]
      continue
    }
    set cell_name [lindex [lsort -integer -index 0 $larger] 0 1]
    $inst setDoNotTouch 0
    if {[$inst swapMaster [$db findMaster $cell_name]]} {
      puts "driver $name: $reported -> $cell_name"
      $inst setDoNotTouch 1
      lappend ::upsized_drivers $inst
      incr upsized
    }
  }
  return $upsized
}

# A driver at its largest drive whose net still misses gets a buffer at the loads over the limit, which then
# drives them alone. The net's wire to them is the cause, and only a stage near them shortens it.
proc split_late_loads {block driver} {
  set split 0
  foreach term [$driver getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || ![dict exists $::slow_pins [$net getName]]} {
      continue
    }
    set loads {}
    foreach load [lsort -unique [dict get $::slow_pins [$net getName]]] {
      set pin [get_pins -quiet [list $load]]
      if {[llength $pin] && [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] eq [$net getName]} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
      set location [sta::sta_to_db_pin [get_pins $load]]
      lassign [$location getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [ord::dbu_to_microns [expr {round($x / [llength $loads])}]]
    set y [ord::dbu_to_microns [expr {round($y / [llength $loads])}]]
    set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list $x $y] -buffer_name slew_split -net_name slew_split]
    puts "net [$net getName]: [llength $loads] loads over the slew limit split off at $x $y"
    incr split
  }
  return $split
}

set ::upsized_drivers {}
set rerouted -1
for {set round 1} {$round <= $::env(UPE_ECO_SLEW_ROUNDS)} {incr round} {
  set ::slow_pins [dict create]
  extract_and_report $spef $report
  set slow_nets [slew_violator_nets $block]
  set slow [slow_drivers $slow_nets]
  set hold [sta::worst_slack -min]
  puts "nets over the slew limit: [llength $slow_nets], worst hold slack [format %.3f $hold] ns"
  if {![llength $slow_nets] && ($hold >= $::env(HOLD_SLACK_MARGIN) || $rerouted == 0)} {
    break
  }
  set before [cell_places $block]
  remove_fillers
  global_route -start_incremental
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(UPE_ECO_SLEW_MARGIN) -cap_margin $::env(UPE_ECO_CAP_MARGIN)
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $::env(UPE_ECO_SETUP_MARGIN)
  repair_hold
  puts "slow drivers upsized: [upsize_drivers $block [ord::get_db] $slow]"
  legalize_changes $block $before
  set rerouted [route_changes $block $before $slow_nets]
}

# RESULT
foreach inst $::upsized_drivers {
  $inst setDoNotTouch 0
}
extract_and_report $spef $report
tee -file $report -append report_wns
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_worst_slack -min -digits 3}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
