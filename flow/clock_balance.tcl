set block [ord::get_db_block]

# ROUTED ESTIMATE
# The trunk's detours round the macros and the layers it takes are seen only once it is routed, and they made
# the far regions about 0.5 ns later than the placement estimate. The tree is therefore judged on a global
# route, and the delay cells added later sit beside the cell that they feed, so their short nets count
# little.
global_route -allow_congestion

# SINKS BY TAP
# Each register and macro clock pin is traced up through the tree to the tap net above it.
proc clock_tap_of {term} {
  set net [$term getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    if {[string match clk_tap_* [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set tap_sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set tap [clock_tap_of [$inst findITerm [get_property $pin lib_pin_name]]]
  if {$tap ne ""} {
    dict lappend tap_sinks $tap $pin
  }
}

proc clock_latest {pins} {
  set latest 0.0
  foreach pin $pins {
    foreach time [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
      if {$time ne ""} {
        set latest [expr {max($latest, $time)}]
        break
      }
    }
  }
  return $latest
}

proc clock_earliest {pins} {
  set earliest 1e9
  foreach pin $pins {
    foreach time [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
      if {$time ne ""} {
        set earliest [expr {min($earliest, $time)}]
        break
      }
    }
  }
  return $earliest
}

proc clock_input {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm A]
  }
  return $term
}

# Puts a delay cell in front of the clock input of a tree cell, and of the cells in parallel with it, and
# returns the new cell.
proc clock_delay_before {inst size} {
  set block [ord::get_db_block]
  set upper [[clock_input $inst] getNet]
  set output_net ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output_net [$term getNet]
    }
  }
  set count 0
  while {[$block findInst [$inst getName]_delay_$count] ne "NULL"} {
    incr count
  }
  set name [$inst getName]_delay_$count
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$size] $name]
  set upper_kept [$upper isDoNotTouch]
  $upper setDoNotTouch 0
  [$cell findITerm A] connect $upper
  [$cell findITerm X] connect $net
  foreach term [$output_net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    set input [clock_input $driver]
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $input disconnect
    $input connect $net
    $driver setDoNotTouch $kept
  }
  $upper setDoNotTouch $upper_kept
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# Worst slew at the inputs that a cell drives.
proc clock_output_slew {cell} {
  set worst 0.0
  foreach term [[[$cell findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# DELAY IN FRONT OF TREE CELLS
# Every group of sinks is delayed until its latest sink is as late as the latest sink of the whole tree, which
# evens out the skew without adding to the insertion delay. Each round puts one delay cell in front of every
# group that is early by more than a cell's delay. The last cell of each group is then sized to the size that
# brings the group closest to the latest arrival without passing it.
proc clock_balance_groups {groups latest size step trim} {
  set added {}
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -global_routing
    set early {}
    dict for {name group} $groups {
      if {$latest - [clock_latest [lindex $group 1]] > $step} {
        lappend early $name
      }
    }
    set changed [llength $early]
    foreach name $early {
      dict set added $name [clock_delay_before [lindex [dict get $groups $name] 0] $size]
    }
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -global_routing

  # The last cell of a group drives the group's tree cells, a pair at a tap, so only sizes that keep their
  # input slew within UPE_CLOCK_DELAY_SLEW are taken. A clkbuf_1 there gave 1.5 ns at ss once routed.
  set slew_limit $::env(UPE_CLOCK_DELAY_SLEW)
  dict for {name cell} $added {
    set pins [lindex [dict get $groups $name] 1]
    set first [[$cell getMaster] getName]
    set best ""
    set best_error 1e9
    set smallest_legal ""
    foreach size {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} {
      if {!$trim && $smallest_legal eq "" && "sky130_fd_sc_hd__$size" ne $first
          && [lsearch {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} $size]
          < [lsearch {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} [string map {sky130_fd_sc_hd__ ""} $first]]} {
        continue
      }
      replace_cell [$cell getName] sky130_fd_sc_hd__$size
      if {[clock_output_slew $cell] > $slew_limit} {
        continue
      }
      if {$smallest_legal eq ""} {
        set smallest_legal sky130_fd_sc_hd__$size
      }
      if {!$trim} {
        break
      }
      set late [clock_latest $pins]
      if {$late <= $latest + 0.02 && abs($latest - $late) < $best_error} {
        set best sky130_fd_sc_hd__$size
        set best_error [expr {abs($latest - $late)}]
      }
    }
    if {$best eq ""} {
      set best $smallest_legal
    }
    if {$best eq ""} {
      set best sky130_fd_sc_hd__clkbuf_16
    }
    replace_cell [$cell getName] $best
  }
  return [dict size $added]
}

estimate_parasitics -global_routing
set all_sinks [concat {*}[dict values $tap_sinks]]
set latest [clock_latest $all_sinks]
puts [format "clock tree before balancing: %.3f to %.3f ns" [clock_earliest $all_sinks] $latest]

# The global route's estimate is later than the extracted tree, most of all where delay cells were added, so
# the groups are delayed only up to a reserve below the latest sink. The reserve trades skew, which has room,
# for insertion delay.
set latest [expr {$latest - $::env(UPE_CLOCK_BALANCE_RESERVE)}]

# TAPS
# The taps near the root skip trunk stages, so they take the largest delays.
set groups {}
dict for {tap pins} $tap_sinks {
  dict set groups $tap [list [[[$block findNet $tap] getFirstOutput] getInst] $pins]
}
set count [clock_balance_groups $groups $latest clkbuf_1 0.2 1]
puts "clock taps delayed: $count"

# LEAVES
# Registers without a gate, and small gates that drive their registers directly, sit a level or two above
# the gated leaves, so their drivers are delayed in turn.
set leaf_pins {}
set leaf_insts {}
foreach pin $all_sinks {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend leaf_pins [[$driver getInst] getName] $pin
    dict set leaf_insts [[$driver getInst] getName] [$driver getInst]
  }
}
set groups {}
dict for {name pins} $leaf_pins {
  dict set groups $name [list [dict get $leaf_insts $name] $pins]
}
set count [clock_balance_groups $groups $latest clkbuf_2 $::env(UPE_CLOCK_BALANCE_STEP) 0]
puts "clock leaves delayed: $count"

foreach inst [$block getInsts] {
  if {[string match *_delay_* [$inst getName]] && [string match *clkbuf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# RESULT BY TAP
estimate_parasitics -global_routing
dict for {tap pins} $tap_sinks {
  puts [format "%-28s %5d sinks  %.3f to %.3f ns" $tap [llength $pins] [clock_earliest $pins] [clock_latest $pins]]
}
puts [format "clock tree after balancing: %.3f to %.3f ns" [clock_earliest $all_sinks] [clock_latest $all_sinks]]
