source [file join [file dirname [info script]] session.tcl]

# SLACK AND SLEW AT EVERY CELL
# One line per placed instance with a timing view: the worst setup and hold slack over its output pins, the
# slew at its outputs and the worst slew among the loads of its output nets, and for a cell with one signal
# input the instance that drives that input.
proc ns {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return [format %.4f $value]
}

set out [open $::env(DIAGNOSIS_TABLE) w]
puts $out [join {instance master x y slack_max slack_min slew_out slew_load driver} "\t"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set setup ""
  set hold ""
  set slew_out ""
  set slew_load ""
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isInputSignal]} {
      lappend inputs $net
      continue
    }
    if {![$term isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $term]
    foreach {name side} {slack_max min slack_min min slew_max max} {
      set value [get_property $pin $name]
      if {$value eq "" || abs($value) > 1e6} {
        continue
      }
      switch $name {
        slack_max { set setup [expr {$setup eq "" ? $value : min($setup, $value)}] }
        slack_min { set hold [expr {$hold eq "" ? $value : min($hold, $value)}] }
        slew_max { set slew_out [expr {$slew_out eq "" ? $value : max($slew_out, $value)}] }
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set value [get_property [sta::db_to_sta_pin $load] slew_max]
      if {$value ne "" && abs($value) < 1e6} {
        set slew_load [expr {$slew_load eq "" ? $value : max($slew_load, $value)}]
      }
    }
  }
  set driver ""
  if {[llength $inputs] == 1} {
    foreach term [[lindex $inputs 0] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[$term getInst] getName]
      }
    }
    if {$driver eq "" && [llength [[lindex $inputs 0] getBTerms]]} {
      set driver "port:[[lindex [[lindex $inputs 0] getBTerms] 0] getName]"
    }
  }
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [$master getName] \
    [format %.1f [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]] \
    [format %.1f [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]] \
    [ns $setup] [ns $hold] [ns $slew_out] [ns $slew_load] $driver] "\t"]
}
close $out
puts "wrote $::env(DIAGNOSIS_TABLE)"
