set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set region_count $::env(UPE_CLOCK_REGIONS)
set gate_cluster_size $::env(UPE_CLOCK_GATE_CLUSTER)
set cluster_span [expr {$::env(CTS_CLUSTER_DIAMETER) * $micron}]

# CORRIDOR
# The floorplan may name the macro-free band for the trunk. Without it the band is the gap between the north
# and south macro rows, and the trunk runs on its centre line.
set corridor {}
set floorplan_json $::env(UPE_FLOW_DIR)/floorplan/floorplan.json
if {[file exists $floorplan_json]} {
  set stream [open $floorplan_json]
  set text [read $stream]
  close $stream
  if {[regexp {"clock_corridor_um"\s*:\s*\[\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $text -> low high]} {
    set corridor [list [expr {round($low * $micron)}] [expr {round($high * $micron)}]]
  }
}
if {![llength $corridor]} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set corridor [list [$core yMin] [$core yMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
      lset corridor 0 [expr {max([lindex $corridor 0], [$box yMax])}]
    } else {
      lset corridor 1 [expr {min([lindex $corridor 1], [$box yMin])}]
    }
  }
}
lassign $corridor corridor_low corridor_high
if {$corridor_low >= $corridor_high} {
  error "clock trunk: no macro-free corridor along the strip"
}
set trunk_y [expr {($corridor_low + $corridor_high) / 2}]
puts [format "clock trunk on y = %.2f um, corridor %.2f to %.2f um" [expr {$trunk_y / double($micron)}] \
  [expr {$corridor_low / double($micron)}] [expr {$corridor_high / double($micron)}]]

# REGIONS AND QUADRANTS
set region_width [expr {([$core xMax] - [$core xMin]) / double($region_count)}]
set node_x {}
for {set region 0} {$region < $region_count} {incr region} {
  lappend node_x [expr {round([$core xMin] + ($region + 0.5) * $region_width)}]
}

proc clock_quadrant {x y} {
  upvar 1 core core region_width region_width region_count region_count node_x node_x trunk_y trunk_y
  set region [expr {int(($x - [$core xMin]) / $region_width)}]
  set region [expr {min(max($region, 0), $region_count - 1)}]
  set half [expr {$x < [lindex $node_x $region] ? "west" : "east"}]
  set side [expr {$y < $trunk_y ? "south" : "north"}]
  return "${region}_${half}_${side}"
}

proc clock_pin_place {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$term getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_cell {master_name name net_in net_out x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      if {$net_in ne ""} {
        $term connect $net_in
      }
    } elseif {[$term isOutputSignal]} {
      $term connect $net_out
    }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# CLOCK SOURCES
set root_net [[$block findBTerm clk] getNet]
set generated_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set generated_sources [get_full_name $source] 1
  }
}

# CLOCK GATES
# A gate whose registers spread over several quadrants, or are too many for one leaf level, is copied once for
# each cluster, and every copy stands at its cluster's centre. The gates of generated clocks are moved to their
# registers but never copied, since their constraints name the one output pin.
proc clock_split {terms size span} {
  set places [lmap term $terms { list $term {*}[clock_pin_place $term] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] == 1 || ([llength $terms] <= $size && $span_x + $span_y <= $span)} {
    return [list $terms]
  }
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap place [lsort -integer -index $index $places] { lindex $place 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [clock_split [lrange $sorted $half end] $size $span]]
}

proc clock_centre {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [clock_pin_place $term] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gate_copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gate_net [$output getNet]
  set sinks {}
  foreach term [$gate_net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set gate_name [$gate getName]
  set master [$gate getMaster]
  if {[dict exists $generated_sources $gate_name/GCLK]} {
    set clusters [list $sinks]
  } else {
    set by_quadrant {}
    foreach term $sinks {
      dict lappend by_quadrant [clock_quadrant {*}[clock_pin_place $term]] $term
    }
    set clusters {}
    dict for {quadrant terms} $by_quadrant {
      lappend clusters {*}[clock_split $terms $gate_cluster_size $cluster_span]
    }
  }

  set copy 0
  foreach cluster $clusters {
    lassign [clock_centre $cluster] x y
    if {$copy == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block $master ${gate_name}_$copy]
      set copy_net [clock_net [$gate_net getName]_$copy]
      foreach term [$gate getITerms] {
        set name [[$term getMTerm] getName]
        if {$name eq "GCLK"} {
          [$target findITerm $name] connect $copy_net
        } elseif {[$term getNet] ne "NULL"} {
          [$target findITerm $name] connect [$term getNet]
        }
      }
      foreach term $cluster {
        $term disconnect
        $term connect $copy_net
      }
      incr gate_copies
    }
    $target setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $target setPlacementStatus PLACED
    incr copy
  }
}
puts "clock gates: [llength $gates], copies added: $gate_copies"

# TRUNK
# The trunk is two lines, one for the taps north of the corridor's centre line and one for those south of it, so
# that each net carries half the taps. Each trunk net runs through UPE_CLOCK_TRUNK_SPAN regions. On each line
# clkbuf_16 cells beside the pin drive the first net, and clkinv_16 cells at the west edge of each later span
# drive the next, so the nets of odd stages carry the inverted clock. A span of two regions adds about 0.1 ns of
# wire at ss and saves a stage of about 0.3 ns.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$core xMin] + 10 * $micron}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_span $::env(UPE_CLOCK_TRUNK_SPAN)
set stage_x {}
for {set stage 1} {$stage * $trunk_span < $region_count} {incr stage} {
  lappend stage_x [expr {round([$core xMin] + $stage * $trunk_span * $region_width)}]
}
set trunk_nets {}
foreach side {north south} {
  set line_y [expr {$trunk_y + ($side eq "north" ? 1 : -1) * $::env(UPE_CLOCK_TRUNK_OFFSET) * $micron}]
  set nets [list [clock_net clk_trunk_${side}_0]]
  for {set copy 0} {$copy < $::env(UPE_CLOCK_ROOT_CELLS)} {incr copy} {
    clock_cell clkbuf_16 clk_root_${side}_$copy $root_net [lindex $nets 0] $root_x $root_y
  }
  set stage 0
  foreach x $stage_x {
    incr stage
    set net [clock_net clk_trunk_${side}_$stage]
    for {set copy 0} {$copy < $::env(UPE_CLOCK_STAGE_CELLS)} {incr copy} {
      clock_cell clkinv_16 clk_trunk_${side}_${stage}_$copy [lindex $nets end] $net $x $line_y
    }
    lappend nets $net
  }
  dict set line_nets $side $nets
  lappend trunk_nets {*}$nets
}

# LEAVES AND BRANCHES
# Registers and macros without a gate are gathered into leaves of one clkbuf_16, and leaves into branches of one
# clkbuf_16, inside their quadrant. A free register is then three cells below the trunk (tap, branch, leaf),
# and a gated one too (tap, gate, leaf).
set tap_loads {}
set free_sinks {}
foreach term [$root_net getITerms] {
  if {![$term isInputSignal] || [string match clk_root_* [[$term getInst] getName]]} {
    continue
  }
  set quadrant [clock_quadrant {*}[clock_pin_place $term]]
  $term disconnect
  if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
    dict lappend tap_loads $quadrant $term
  } else {
    dict lappend free_sinks $quadrant $term
  }
}

set leaf_count 0
set branch_count 0
dict for {quadrant terms} $free_sinks {
  set leaf_inputs {}
  set index 0
  foreach cluster [clock_split $terms $::env(UPE_CLOCK_LEAF_SIZE) $cluster_span] {
    set net [clock_net clk_leaf_${quadrant}_$index]
    foreach term $cluster {
      $term connect $net
    }
    set leaf [clock_cell clkbuf_16 clk_leaf_${quadrant}_${index}_buf "" $net {*}[clock_centre $cluster]]
    lappend leaf_inputs [$leaf findITerm A]
    incr index
  }
  incr leaf_count $index
  set index 0
  foreach cluster [clock_split $leaf_inputs $::env(UPE_CLOCK_BRANCH_SIZE) [expr {2 * $cluster_span}]] {
    set net [clock_net clk_branch_${quadrant}_$index]
    foreach term $cluster {
      $term connect $net
    }
    set branch [clock_cell clkbuf_16 clk_branch_${quadrant}_${index}_buf "" $net {*}[clock_centre $cluster]]
    dict lappend tap_loads $quadrant [$branch findITerm A]
    incr index
  }
  incr branch_count $index
}

# TAPS
# The gates and branches of a quadrant are shared among taps of at most UPE_CLOCK_TAP_FANOUT loads. A tap is a
# pair of clkbuf_16, or of clkinv_16 on an inverted trunk net, at the middle of its loads. A clkbuf_8 in front
# of each pair keeps the trunk's load light and the same before and after balancing, which later puts its delay
# cells between the two.
set tap_count 0
set parallel_nets $trunk_nets
dict for {quadrant terms} $tap_loads {
  set side [lindex [split $quadrant _] 2]
  set y [expr {$trunk_y + ($side eq "north" ? 1 : -1) * ($::env(UPE_CLOCK_TRUNK_OFFSET) + 3) * $micron}]
  set index 0
  foreach cluster [clock_split $terms $::env(UPE_CLOCK_TAP_FANOUT) [expr {10 * $cluster_span}]] {
    set net [clock_net clk_tap_${quadrant}_$index]
    foreach term $cluster {
      $term connect $net
    }
    set x [lindex [clock_centre $cluster] 0]
    set stage 0
    foreach position $stage_x {
      if {$x >= $position} {
        incr stage
      }
    }
    set tap_master [expr {$stage % 2 ? "clkinv_16" : "clkbuf_16"}]
    set input_net [clock_net clk_tap_${quadrant}_${index}_input]
    clock_cell clkbuf_8 clk_tap_${quadrant}_${index}_input_buf [lindex [dict get $line_nets $side] $stage] $input_net $x $y
    for {set copy 0} {$copy < 2} {incr copy} {
      clock_cell $tap_master clk_tap_${quadrant}_${index}_$copy $input_net $net $x $y
    }
    lappend parallel_nets $net
    incr index
  }
  incr tap_count $index
}
puts "clock tree by script: [llength $trunk_nets] trunk nets, $tap_count taps, $branch_count branches, $leaf_count leaves"

# The later steps would otherwise resize or rebuild the cells placed here, and the clock inverter repair would
# move the inverting taps to their sinks.
set_dont_touch [get_cells {clk_root_* clk_trunk_* clk_tap_* clk_branch_* clk_leaf_*}]

# Repair refuses a net with several drivers unless it is left alone, so the trunk and tap nets are kept as well.
foreach net $parallel_nets {
  $net setDoNotTouch 1
}

# ROUTING RULE
# The trunk nets get twice the spacing on met3 and met4, which keeps neighbours off them. Twice the width gained
# nothing, since the extraction reads every met3 wire at the layer's minimum width, and it pushed parts of the
# trunk down to met1.
create_ndr -name clock_trunk -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES UNDER THE GATES
# The tree builder works on the gate outputs only, so the trunk, taps, branches and leaves stay as built.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
