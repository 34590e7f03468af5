# SCAN FLOPS
# Every flop becomes its mux-D scan twin of the same drive strength. The twin has extra pins, which the
# database's own master swap refuses, so a new instance takes over the connections and then the name.
set block [ord::get_db_block]
set db [ord::get_db]
set top_module [$block getTopModule]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Until the chains are stitched, the scan data pins are held low. The netlist then equals the RTL whenever
# scan_en is low, and no flop yet feeds another through its scan pin.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm LO] connect $tie_low

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> flop]} {
    continue
  }
  set twin_name sky130_fd_sc_hd__s$flop
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan_replace: $master_name has no scan twin $twin_name in the library"
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block $twin_master "${name}__scan"]
  if {[$inst getModule] ne $top_module} {
    [$inst getModule] addInst $twin
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $tie_low
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  $twin setDoNotTouch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped "$master_name $twin_name"
}

# CHECK AND REPORT
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan_replace: [llength $left] flops left without a scan twin, such as [lindex $left 0]"
}

set total 0
foreach pair [lsort [dict keys $swapped]] {
  puts [format "scan_replace: %6d %s -> %s" [dict get $swapped $pair] {*}$pair]
  incr total [dict get $swapped $pair]
}
puts "scan_replace: $total flops swapped, scan data held low until stitching"

# The supply rules come with the power grid, which connects the new flops if they are not set up yet.
if {[llength [$block getGlobalConnects]]} {
  global_connect
}
