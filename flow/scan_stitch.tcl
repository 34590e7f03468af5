set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# SCAN FLOPS BY CLOCK
set flop_clock [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock_name -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set flop_clock [$inst getName] $clock_name
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $flop_clock [$inst getName]]} {
    error "scan_stitch: [$inst getName] has no clock"
  }
}
set clock_names [lsort -unique [dict values $flop_clock]]

# UNITS
# A reset synchronizer's stages stay together in their own order, so the first stage feeds only the second
# and never ends a chain.
set synchronizers [dict create]
set units {}
foreach name [dict keys $flop_clock] {
  if {[regexp {^(.*reset_sync)\.} $name -> synchronizer]} {
    dict lappend synchronizers $synchronizer $name
  } else {
    lappend units [list $name]
  }
}

foreach synchronizer [dict keys $synchronizers] {
  set stages [dict get $synchronizers $synchronizer]
  set ordered {}
  while {[llength $stages]} {
    set progress 0
    foreach name $stages {
      set data_net [[[$block findInst $name] findITerm D] getNet]
      set fed_by_stage 0
      foreach other $stages {
        if {$other ne $name && [[[$block findInst $other] findITerm Q] getNet] eq $data_net} {
          set fed_by_stage 1
        }
      }
      if {!$fed_by_stage} {
        lappend ordered $name
        set stages [lsearch -all -inline -exact -not $stages $name]
        set progress 1
        break
      }
    }
    if {!$progress} {
      error "scan_stitch: the stages of $synchronizer form a loop"
    }
  }
  lappend units $ordered
}

set unit_places {}
foreach unit $units {
  set box [[$block findInst [lindex $unit 0]] getBBox]
  lappend unit_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
}
set unit_places [lsort -integer -index 0 $unit_places]

# CHAINS BY LOCATION
# Flops are cut into stripes of equal count from west to east, one chain a stripe.
set flop_total [dict size $flop_clock]
set chains {}
set chain {}
set placed_flops 0
foreach unit_place $unit_places {
  lappend chain $unit_place
  incr placed_flops [llength [lindex $unit_place 2]]
  set chain_end [expr {round(double($flop_total) * ([llength $chains] + 1) / $chain_count)}]
  if {$placed_flops >= $chain_end && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Within a stripe, each clock takes one snake of columns, and the second runs back the other way, so a chain
# changes clock once at most and starts and ends at the south edge. The column width minimizes the snake
# length for the stripe's flop density.
set core [$block getCoreArea]
set core_height [$core dy]
set ordered_chains {}
foreach chain $chains {
  set x_min [lindex $chain 0 0]
  set x_max [lindex $chain end 0]
  set width [expr {max($x_max - $x_min, 1)}]
  set column_width [expr {sqrt(2.0 * $width * $core_height / max([llength $chain], 1))}]
  set columns [expr {max(2, 2 * int(ceil($width / $column_width / 2.0)))}]
  set column_width [expr {double($width) / $columns}]

  set keyed {}
  foreach unit_place $chain {
    lassign $unit_place x y unit
    set clock [dict get $flop_clock [lindex $unit 0]]
    set clock_rank [lsearch -exact $clock_names $clock]
    set column [expr {min($columns - 1, int(($x - $x_min) / $column_width))}]
    if {$clock_rank % 2} {
      set column [expr {$columns - 1 - $column}]
    }
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $clock_rank $column $height $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order {*}[lindex $entry 3]
  }
  lappend ordered_chains $order
}

# STITCHING
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set tie_low [$block findNet scan_tie_low]
if {$tie_low eq "NULL"} {
  error "scan_stitch: no scan_tie_low net, so the flops were not swapped for scan twins"
}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set listing [open $chain_file w]
puts $listing "chain order instance clock cell"
set lockups 0
set lengths {}

for {set index 0} {$index < $chain_count} {incr index} {
  set order [lindex $ordered_chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: the design has no scan_in\[$index\] or scan_out\[$index\] port"
  }

  # chain head
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  set previous_inst ""
  set position 0

  foreach name $order {
    set inst [$block findInst $name]
    set clock [dict get $flop_clock $name]

    # A lockup latch on the launching branch's clock holds the bit for half a cycle where the chain passes
    # to the other clock, so the skew between the branches can't cost hold time.
    if {$previous_inst ne "" && [dict get $flop_clock [$previous_inst getName]] ne $clock} {
      set lockup_name scan_lockup_${index}_$position
      set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block ${lockup_name}_q]
      [$lockup findITerm Q] connect $previous_net
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      puts $listing "$index $position $lockup_name [dict get $flop_clock [$previous_inst getName]] [$lockup_master getName]"
      incr position
      incr lockups
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    puts $listing "$index $position [get_full_name [sta::db_inst_to_sta $inst]] $clock [[$inst getMaster] getName]"
    incr position

    set output [$inst findITerm Q]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "${name}__scan_q"]
      $output connect $previous_net
    }
    set previous_inst $inst
  }

  # chain tail, in place of the constant that drives scan_out until now
  set net [$scan_out getNet]
  set port_buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: scan_out\[$index\] has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match *__conb_* $driver_master]} {
      break
    }
    if {![string match *__buf_* $driver_master] && ![string match *__clkbuf_* $driver_master]} {
      error "scan_stitch: scan_out\[$index\] is driven by $driver_master, not by a constant"
    }
    lappend port_buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $port_buffers]} {
    set load [[lindex $port_buffers end] findITerm A]
    $load disconnect
    $load connect $previous_net
  } else {
    $scan_out disconnect
    $scan_out connect $previous_net
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # The port buffers were placed while they drove a constant. Moved to the tail, they draw scan_out there
  # when the pins are placed.
  foreach buffer $port_buffers {
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  lappend lengths [llength $order]
}
close $listing

# LEFTOVERS
set unstitched [llength [$tie_low getITerms]]
if {$unstitched > 1} {
  error "scan_stitch: [expr {$unstitched - 1}] scan data pins are still held low"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_low
global_connect

# REPORT
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $flop_total flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
puts "scan_stitch: chain lengths $lengths, listed in $chain_file"
if {$longest - $shortest > 0.01 * $longest + 1} {
  error "scan_stitch: chains differ by [expr {$longest - $shortest}] flops"
}
