source [file join [file dirname [info script]] session.tcl]

# NETS AND PATHS OF THE LISTED CELLS
# For each cell of DIAGNOSIS_CELLS: the worst setup path through its output, and for its input and output nets the
# wire and total capacitance and the wire delay to the latest load (arrival at the load less arrival at the
# driver, worst of rise and fall).
set scene [lindex [sta::scenes] 0]

proc femto {farads} {
  return [format %.3f [expr {$farads * 1e15}]]
}

proc wire_delay {net} {
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  set worst ""
  foreach edge {rise fall} {
    set start [get_property [lindex $drivers 0] arrival_max_$edge]
    if {$start eq "" || abs($start) > 1e6} {
      continue
    }
    foreach load $loads {
      set end [get_property $load arrival_max_$edge]
      if {$end eq "" || abs($end) > 1e6} {
        continue
      }
      set delay [expr {$end - $start}]
      if {$worst eq "" || $delay > $worst} {
        set worst $delay
      }
    }
  }
  return [expr {$worst eq "" ? "" : [format %.4f $worst]}]
}

proc net_row {net} {
  global scene
  if {$net eq ""} {
    return [list "" "" "" "" ""]
  }
  set fanout [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  return [list [get_full_name $net] $fanout [femto [sta::Net_wire_capacitance $net $scene max]] \
    [femto [$net capacitance $scene max]] [wire_delay $net]]
}

set names [split [string trim [read [open $::env(DIAGNOSIS_CELLS)]]] "\n"]
set out [open $::env(DIAGNOSIS_TABLE) w]
puts $out [join {instance slack startpoint endpoint out_net out_fanout out_wire_cap out_cap out_delay
  in_net in_fanout in_wire_cap in_cap in_delay} "\t"]
foreach name $names {
  set cell [get_cells -quiet [list $name]]
  if {$cell eq ""} {
    continue
  }
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set slack ""
  set start ""
  set end ""
  set path [lindex [find_timing_paths -through $output -path_delay max] 0]
  if {$path ne ""} {
    set slack [format %.4f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
  set out_net [get_nets -quiet -of_objects $output]
  set in_net [get_nets -quiet -of_objects $input]
  puts $out [join [concat [list $name $slack $start $end] [net_row $out_net] [net_row $in_net]] "\t"]
}
close $out
puts "wrote $::env(DIAGNOSIS_TABLE)"
