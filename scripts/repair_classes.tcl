# LAYOUT
set timed [expr {[info exists ::env(REPAIR_LIBS)] && $::env(REPAIR_LIBS) ne ""}]
if {$timed} {
  foreach lib $::env(REPAIR_LIBS) {
    read_liberty $lib
  }
}
if {[file extension $::env(REPAIR_DB)] eq ".def"} {
  foreach lef $::env(REPAIR_LEFS) {
    read_lef $lef
  }
  read_def $::env(REPAIR_DB)
} else {
  read_db $::env(REPAIR_DB)
}
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# CLOCKS
# With libraries given, each hold cell gets the clock skew of the path that it pads. The scan inputs are freed, so that shift paths are timed as well.
if {$timed} {
  read_sdc $::env(REPAIR_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  source $::env(REPAIR_SET_RC)
  estimate_parasitics -placement
}

# Clock share of the hold check on the earliest path into the end, in ns: capture less launch arrival, less
# the reconvergence credit, plus the hold uncertainty. The timer's own skew of a hold path has the other sign.
proc end_skew {end} {
  set pin [get_pins -quiet [list $end]]
  if {![llength $pin]} {
    return ""
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq "" || [string first / [get_full_name [get_property $path startpoint]]] < 0} {
    return ""
  }
  return [format %.3f [expr {-[$path clk_skew] * 1e9}]]
}

# BUFFERS AND INVERTERS
# A cell with one signal input and one signal output whose master is a buffer, inverter or delay cell.
set repeater_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
proc repeater_terms {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  return [list $input $output]
}

set repeaters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $repeater_pattern [[$inst getMaster] getName]]} {
    lassign [repeater_terms $inst] input output
    if {$input ne "" && $output ne ""} {
      dict set repeaters [$inst getName] [list $inst $input $output]
    }
  }
}

# SINK KINDS
proc sink_kind {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$term isClocked] || [[$term getNet] getSigType] eq "CLOCK"} {
    return clock
  }
  if {$pin eq "SCD"} {
    return scan_data
  }
  if {$pin eq "SCE"} {
    return scan_enable
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list inst $term]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

proc box_add {box x y} {
  if {![llength $box]} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc term_place {term} {
  set inst [$term getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_place {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# TREES
# A tree starts at the first driver that is not a buffer or inverter and takes in every buffer and inverter
# behind it, so that a chain of repair cells is judged by where it starts and what it ends on.
set root_of [dict create]
proc find_root {name} {
  upvar repeaters repeaters root_of root_of
  set seen {}
  set current $name
  while {1} {
    if {[dict exists $root_of $current]} {
      set root [dict get $root_of $current]
      break
    }
    lappend seen $current
    set net [[lindex [dict get $repeaters $current] 1] getNet]
    lassign [driver_of $net] kind driver
    if {$kind eq "inst" && [dict exists $repeaters [[$driver getInst] getName]]
        && [[$driver getInst] getName] ni $seen} {
      set current [[$driver getInst] getName]
      continue
    }
    set root [$net getName]
    break
  }
  foreach member $seen {
    dict set root_of $member $root
  }
  return $root
}

set out [open $::env(REPAIR_OUT) w]
puts $out [join {instance master area root_kind root_master tree_dx tree_dy down_dx down_dy depth sram clock
  scan_data scan_enable register logic port tree_buffers skew} "\t"]

set trees [dict create]
dict for {name entry} $repeaters {
  dict lappend trees [find_root $name] $name
}

set kinds {sram clock scan_data scan_enable register logic port}
dict for {root_name members} $trees {
  set root_net [$block findNet $root_name]
  lassign [driver_of $root_net] kind driver
  set root_master ""
  set box {}
  if {$kind eq "inst"} {
    set root_master [[[$driver getInst] getMaster] getName]
    set root_kind [expr {[[[$driver getInst] getMaster] isBlock] ? "sram" : ([[[$driver getInst] getMaster] isSequential] ? "register" : "logic")}]
    set box [box_add $box {*}[term_place $driver]]
  } elseif {$kind eq "port"} {
    set root_kind port
    set root_master [$driver getName]
    set place [bterm_place $driver]
    if {[llength $place]} {
      set box [box_add $box {*}$place]
    }
  } else {
    set root_kind none
  }

  # Walk forward from the root net, then sum each member's loads from the leaves up.
  set order {}
  set children [dict create]
  set depth [dict create]
  set reach [dict create]
  set ends [dict create]
  set queue [list [list $root_net "" 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent level
    set counts [dict create]
    foreach name $kinds {
      dict set counts $name 0
    }
    set own {}
    if {$parent ne ""} {
      set own [box_add $own {*}[term_place [lindex [dict get $repeaters $parent] 2]]]
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set sink [[$term getInst] getName]
      if {[dict exists $repeaters $sink]} {
        if {![dict exists $depth $sink]} {
          dict set depth $sink [expr {$level + 1}]
          dict lappend children $parent $sink
          lappend queue [list [[lindex [dict get $repeaters $sink] 2] getNet] $sink [expr {$level + 1}]]
        }
        continue
      }
      set kind [sink_kind $term]
      dict incr counts $kind
      if {$parent ne "" && ![dict exists $ends $parent] && $kind in {register scan_data sram}} {
        dict set ends $parent "$sink/[[$term getMTerm] getName]"
      }
      set place [term_place $term]
      set own [box_add $own {*}$place]
      set box [box_add $box {*}$place]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr counts port
        set place [bterm_place $bterm]
        if {[llength $place]} {
          set own [box_add $own {*}$place]
          set box [box_add $box {*}$place]
        }
      }
    }
    if {$parent ne ""} {
      lappend order $parent
      dict set reach $parent [list $counts $own]
    }
  }
  foreach name [lreverse $order] {
    lassign [dict get $reach $name] counts own
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        if {![dict exists $ends $name] && [dict exists $ends $child]} {
          dict set ends $name [dict get $ends $child]
        }
        lassign [dict get $reach $child] child_counts child_box
        foreach kind $kinds {
          dict incr counts $kind [dict get $child_counts $kind]
        }
        if {[llength $child_box]} {
          lassign $child_box x0 y0 x1 y1
          set own [box_add [box_add $own $x0 $y0] $x1 $y1]
        }
      }
    }
    dict set reach $name [list $counts $own]
  }

  if {![llength $box]} {
    set box {0 0 0 0}
  }
  lassign $box x0 y0 x1 y1
  set tree_dx [format %.1f [expr {($x1 - $x0) / $microns}]]
  set tree_dy [format %.1f [expr {($y1 - $y0) / $microns}]]

  foreach name $members {
    lassign [dict get $repeaters $name] inst input output
    set master [$inst getMaster]
    set area [format %.3f [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]]
    set counts {}
    set own {0 0 0 0}
    if {[dict exists $reach $name]} {
      lassign [dict get $reach $name] counts own
    }
    if {![llength $own]} {
      set own {0 0 0 0}
    }
    lassign $own x0 y0 x1 y1
    set level [expr {[dict exists $depth $name] ? [dict get $depth $name] : 0}]
    set values [lmap kind $kinds { expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0} }]
    set skew ""
    if {$timed && [regexp {^hold\d+$} $name] && [dict exists $ends $name]} {
      set skew [end_skew [dict get $ends $name]]
    }
    puts $out [join [list $name [$master getName] $area $root_kind $root_master $tree_dx $tree_dy \
      [format %.1f [expr {($x1 - $x0) / $microns}]] [format %.1f [expr {($y1 - $y0) / $microns}]] $level \
      {*}$values [llength $members] $skew] "\t"]
  }
}
close $out
puts "repeaters: [dict size $repeaters] in [dict size $trees] trees"
