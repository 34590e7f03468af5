source [file join [file dirname [info script]] eco_kit_views.tcl]

# KIT-UPDATE DATABASE
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $kit/setRC.tcl
source $::env(UPE_HOOKS)/pre_global_route.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}

# PINS OF THE CLOSED BLOCK
# The repaired base took the closed block's pin places as place_pin commands, which draw the north pins 5 nm
# longer. Each pin gets the closed block's shape back, and its net is routed again below.
set pin_nets [dict create]
if {[info exists ::env(ECO_PIN_BOXES)] && $::env(ECO_PIN_BOXES) ne ""} {
  set tech [$db getTech]
  set file [open $::env(ECO_PIN_BOXES)]
  set listed 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || [llength [$bterm getBPins]] != 1} {
      error "pin $name on $layer_name is not one pin of this block"
    }
    incr listed
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $layer_name $x1 $y1 $x2 $y2]} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    dict set pin_nets [[$bterm getNet] getName] 1
  }
  close $file
  set signal_pins [llength [lsearch -all [lmap term [$block getBTerms] { $term getSigType }] SIGNAL]]
  if {$listed != $signal_pins} {
    error "$listed pins listed, the block has $signal_pins signal pins"
  }
  puts "pins set to the closed block's shapes: [dict size $pin_nets] of $listed"
}

set start_places [cell_places $block]
set start_frame [frame $block]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "start: $start_cells cells, $start_nets nets"

# Nets whose pins change lose their wires before the incremental route, so their pins are recorded first.
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc pin_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# HOLD CHAIN
# The two flops stand beside the core reset synchronizer, on its clock leaf, scan enable and reset net, and
# take its place in scan chain 2 ahead of its first stage, so that the core synchronizer keeps its order.
set sync_first u_core_reset_sync.meta_q\$_DFF_P_
set flop_master [master sky130_fd_sc_hd__sdfstp_2]
set clock_net [pin_net $block $sync_first CLK]
set scan_enable_net [pin_net $block $sync_first SCE]
set scan_in_net [pin_net $block $sync_first SCD]

# The reset net of the synchronizer's first stage is the port's, behind buffers only.
set reset_net [pin_net $block $sync_first D]
set trace $reset_net
while {[$trace getBTerms] eq ""} {
  set driver ""
  foreach term [$trace getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![regexp {__(buf|dlygate|dlymetal|clkbuf)} [[$driver getMaster] getName]]} {
    error "the core synchronizer's input is not the rst_n port behind buffers"
  }
  set trace [[$driver findITerm A] getNet]
}
if {[[lindex [$trace getBTerms] 0] getName] ne "rst_n"} {
  error "the core synchronizer's input comes from [[lindex [$trace getBTerms] 0] getName]"
}

lassign [[$block findInst $sync_first] getLocation] sync_x sync_y
set first_stage [odb::dbInst_create $block $flop_master $::env(ECO_HOLD_FIRST)]
set last_stage [odb::dbInst_create $block $flop_master $::env(ECO_HOLD_LAST)]
set tie [odb::dbInst_create $block [master sky130_fd_sc_hd__conb_1] u_sram_hold.tie]
place_near $first_stage [expr {$sync_x - 12000}] $sync_y
place_near $last_stage [expr {$sync_x - 24000}] $sync_y
place_near $tie [expr {$sync_x - 30000}] $sync_y

set tie_low [odb::dbNet_create $block u_sram_hold.tie_low]
set stage_net [odb::dbNet_create $block u_sram_hold.meta_q]
set hold_net [odb::dbNet_create $block u_sram_hold.hold_q]
[$tie findITerm LO] connect $tie_low
foreach stage [list $first_stage $last_stage] {
  [$stage findITerm CLK] connect $clock_net
  [$stage findITerm SCE] connect $scan_enable_net
  [$stage findITerm SET_B] connect $reset_net
}
[$first_stage findITerm D] connect $tie_low
[$first_stage findITerm SCD] connect $scan_in_net
[$first_stage findITerm Q] connect $stage_net
[$last_stage findITerm D] connect $stage_net
[$last_stage findITerm SCD] connect $stage_net
[$last_stage findITerm Q] connect $hold_net
set sync_scan_in [[$block findInst $sync_first] findITerm SCD]
$sync_scan_in disconnect
$sync_scan_in connect $hold_net

# SELECT GATES
# Every active-low select and write enable of a macro that a signal drives takes the OR of its old value and
# the hold, from a gate placed at the pin. A tied pin stays tied.
set gate_master [master sky130_fd_sc_hd__or2_2]
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$inst getName] ""]
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {![regexp {^(csb|web)[01]$} $pin]} {
      continue
    }
    set net [$term getNet]
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      puts "[$inst getName]/$pin stays tied"
      continue
    }
    set gate [odb::dbInst_create $block $gate_master $wrapper.${pin}_hold]
    set held [odb::dbNet_create $block $wrapper.${pin}_held]
    $term disconnect
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $hold_net
    [$gate findITerm X] connect $held
    $term connect $held
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "[$inst getName]/$pin has no shape"
    }
    place_near $gate $x $y
    lappend gates $gate
  }
}
puts "select gates: [llength $gates]"

# LEGALIZE
# Only the new cells move, into the nearest free sites. Every other cell is locked and gets its status back.
proc legalize_new {block places} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement 300
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts [format "new cell %-44s %-32s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}

legalize_new $block $start_places
write_db $steps/1_gates.odb

# HOLD NET
# The repair buffers only the nets that the ECO made. Every other cell and net is held, so that no repair
# reaches the frozen design.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_HOLD_WIRE)
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new $block $start_places
write_db $steps/2_buffered.odb

# ROUTES
# Nets whose pins changed and the new nets lose any wires and are routed; the rest keep theirs.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]
      && ![dict exists $pin_nets $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets with changed pins: $rerouted"
global_route -end_incremental

proc route_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

set drc_report $::env(ECO_REPORTS)/eco_hold_drc.rpt
set route_options [list -output_drc $drc_report -or_seed $::env(ECO_SEED) -verbose 1]
for {set try 1} {1} {incr try} {
  file delete $drc_report
  detailed_route {*}$route_options
  if {[check_antennas]} {
    repair_antennas -ratio_margin 30
    file delete $drc_report
    detailed_route {*}$route_options
  }
  set count [route_violations $drc_report]
  puts "detailed route $try: $count violations"
  if {!$count} {
    break
  }
  if {$try >= $::env(ECO_ROUTE_TRIES)} {
    error "$count routing violations are left after $try detailed routes"
  }
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_hold_antennas.rpt
write_db $steps/3_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement

# OUTLINE, PINS AND MACROS
set end_frame [frame $block]
set changes 0
dict for {item start} $start_frame {
  if {![dict exists $end_frame $item] || [dict get $end_frame $item] ne $start} {
    puts "FAIL $item changed"
    incr changes
  }
}
if {$changes || [dict size $end_frame] != [dict size $start_frame]} {
  error "the outline, pins or macros changed"
}
puts "outline, [llength [$block getBTerms]] pins and [llength [dict keys $start_frame macro*]] macros as at the start"

# CELLS MOVED AND ADDED
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *fill* [[$inst getMaster] getName]]} {
    continue
  } elseif {![dict exists $start_places $name]} {
    incr added
  } elseif {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "cells added $added (fill aside), start cells moved or resized $moved"

# RESULTS
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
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

# SCAN CHAINS
# The two flops stand in chain 2 ahead of the core synchronizer's first stage.
set in [open $::env(ECO_CHAINS)]
set out [open $results/scan_chains.txt w]
set shift 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  lassign $line chain order name clock cell
  if {$name eq $sync_first} {
    set last_master [[$last_stage getMaster] getName]
    puts $out [join [list $chain $order $::env(ECO_HOLD_FIRST) $clock $last_master] " "]
    puts $out [join [list $chain [expr {$order + 1}] $::env(ECO_HOLD_LAST) $clock $last_master] " "]
    set shift 2
    set shifted_chain $chain
  }
  if {$shift && $chain eq $shifted_chain} {
    set line [join [list $chain [expr {$order + $shift}] $name $clock $cell] " "]
  }
  puts $out $line
}
close $in
close $out
if {!$shift} {
  error "the core synchronizer's first stage is not in the chain list"
}
