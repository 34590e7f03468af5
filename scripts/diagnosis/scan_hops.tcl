source [file join [file dirname [info script]] session.tcl]

# CLOCK PATH OF EACH SCAN FLOP
# From the flop's clock pin up to the port: the leaf net, the branch and tap regions and the nearest clock gate
# on the way.
proc clock_term {inst} {
  foreach name {CLK GATE_N GATE} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return NULL
}

proc data_term {inst} {
  set term [$inst findITerm SCD]
  return [expr {$term eq "NULL" ? [$inst findITerm D] : $term}]
}

proc clock_path {inst} {
  set term [clock_term $inst]
  set net [$term getNet]
  set leaf [$net getName]
  set branch ""
  set tap ""
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    if {$branch eq "" && [regexp {^clk_branch_(\d+_[a-z]+_[a-z]+_\d+)} $name -> region]} {
      set branch $region
    }
    if {$tap eq "" && [regexp {^clk_tap_(\d+_[a-z]+_[a-z]+_\d+)} $name -> region]} {
      set tap $region
    }
    if {$gate eq "" && [regexp {dlclkp} [[$driver getMaster] getName]]} {
      set gate $name
    }
    set next ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set next [$other getNet]
      }
    }
    if {$next eq ""} {
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  return [list $leaf $branch $tap $gate]
}

# SCAN DATA INPUT OF EACH HOP
# From the scan data pin (the data pin of a lockup latch) back through buffers, inverters and delay cells to the first other driver.
proc scan_feed {inst} {
  set net [[data_term $inst] getNet]
  set hold 0
  set repeaters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list port $hold $repeaters]
    }
    set cell [$driver getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$cell getMaster] getName]]} {
      return [list [$cell getName] $hold $repeaters]
    }
    if {[regexp {^hold\d+$} [$cell getName]]} {
      incr hold
    } else {
      incr repeaters
    }
    set net [[$cell findITerm A] getNet]
  }
  return [list loop $hold $repeaters]
}

proc arrival {inst side} {
  set value [get_property [sta::db_to_sta_pin [clock_term $inst]] arrival_${side}_rise]
  return [expr {$value eq "" || abs($value) > 1e6 ? "" : $value}]
}

set chains [open $::env(DIAGNOSIS_CHAINS)]
gets $chains
set members [dict create]
while {[gets $chains line] >= 0} {
  lassign $line chain order name
  dict lappend members $chain $name
}
close $chains

set out [open $::env(DIAGNOSIS_TABLE) w]
puts $out [join {chain order launch capture leaf_launch leaf_capture branch_launch branch_capture tap_launch tap_capture
  gate_launch gate_capture early_launch late_launch early_capture late_capture feed hold_cells other_repeaters
  hold_slack} "\t"]
dict for {chain names} $members {
  for {set i 0} {$i + 1 < [llength $names]} {incr i} {
    set launch [$block findInst [lindex $names $i]]
    set capture [$block findInst [lindex $names [expr {$i + 1}]]]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      puts "missing flop in chain $chain at $i"
      continue
    }
    lassign [clock_path $launch] leaf_launch branch_launch tap_launch gate_launch
    lassign [clock_path $capture] leaf_capture branch_capture tap_capture gate_capture
    lassign [scan_feed $capture] feed hold repeaters
    set slack [get_property [sta::db_to_sta_pin [data_term $capture]] slack_min]
    puts $out [join [list $chain $i [$launch getName] [$capture getName] $leaf_launch $leaf_capture \
      $branch_launch $branch_capture $tap_launch $tap_capture $gate_launch $gate_capture \
      [arrival $launch min] [arrival $launch max] [arrival $capture min] [arrival $capture max] \
      [expr {$feed eq [$launch getName] ? "direct" : $feed}] $hold $repeaters $slack] "\t"]
  }
}
close $out
puts "wrote $::env(DIAGNOSIS_TABLE)"
