source [file join [file dirname [info script]] eco_kit_views.tcl]

# REPAIRED DATABASE
read_db $::env(ECO_REPAIRED_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $steps/handover.tcl

# FILL
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement

# OUTLINE, PINS AND MACROS
set end_frame [frame $block]
set moved 0
dict for {item start} $start_frame {
  if {![dict exists $end_frame $item]} {
    puts "FAIL $item is gone"
    incr moved
  } elseif {[dict get $end_frame $item] ne $start} {
    puts "FAIL $item was $start, is [dict get $end_frame $item]"
    incr moved
  }
}
foreach item [dict keys $end_frame] {
  if {![dict exists $start_frame $item]} {
    puts "FAIL $item is new"
    incr moved
  }
}
if {$moved} {
  error "$moved changes to the outline, pins or macros"
}
puts "outline, [llength [$block getBTerms]] pins and [llength [dict keys $start_frame macro*]] macros as in the closed database"

# RESULTS
set left [banned_instances $block $banned]
if {[llength $left]} {
  error "[llength $left] banned instances in the result"
}
puts "banned instances replaced:"
dict for {name count} $replaced {
  puts [format "  %-32s %6d" $name $count]
}
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def

# Cells without a timing view and without signal pins (taps, fillers) stay out of the netlist.
set physical {}
foreach name [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signal_pins 0
  foreach term [[$db findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[get_lib_cells -quiet */$name] eq "" && !$signal_pins} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $results/upe.v
write_sdc $results/upe.sdc
