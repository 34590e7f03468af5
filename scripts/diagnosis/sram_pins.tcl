source [file join [file dirname [info script]] session.tcl]

# SRAM PINS AND THEIR REPEATERS
# For every signal pin of a macro: the buffers and inverters between the pin and the first other cell (back
# from an input, forward through the whole tree from an output), the pin's slew and slacks, the capacitance of
# its own net and, for an output, of the whole repeater tree behind it.
set scene [lindex [sta::scenes] 0]
set repeater {__(buf|clkbuf|inv|clkinv|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}

proc value {pin name} {
  set number [get_property $pin $name]
  return [expr {$number eq "" || abs($number) > 1e6 ? "" : [format %.4f $number]}]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

set out [open $::env(DIAGNOSIS_TABLE) w]
puts $out [join {macro pin direction slew slack_max slack_min net_cap tree_cap root repeaters} "\t"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [sta::db_to_sta_pin $term]
    set names {}
    set root ""
    set tree_cap [$net getName]
    if {[$term isInputSignal]} {
      set direction input
      while {1} {
        set driver [driver_term $net]
        if {$driver eq ""} {
          set root port
          break
        }
        set cell [$driver getInst]
        if {![regexp $repeater [[$cell getMaster] getName]]} {
          set root [[$cell getMaster] getName]
          break
        }
        lappend names [$cell getName]
        set net [[$cell findITerm A] getNet]
      }
      set tree_cap ""
    } else {
      set direction output
      set queue [list $net]
      set total 0.0
      while {[llength $queue]} {
        set queue [lassign $queue current]
        set total [expr {$total + [[sta::db_net_to_sta $current] capacitance $scene max]}]
        foreach load [$current getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [regexp $repeater [[$cell getMaster] getName]]} {
            lappend names [$cell getName]
            foreach other [$cell getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend queue [$other getNet]
              }
            }
          }
        }
      }
      set tree_cap [format %.2f [expr {$total * 1e15}]]
    }
    set net_cap [format %.2f [expr {[[sta::db_net_to_sta [$term getNet]] capacitance $scene max] * 1e15}]]
    puts $out [join [list [$inst getName] [[$term getMTerm] getName] $direction [value $pin slew_max] \
      [value $pin slack_max] [value $pin slack_min] $net_cap $tree_cap $root [join $names ,]] "\t"]
  }
}
close $out
puts "wrote $::env(DIAGNOSIS_TABLE)"
