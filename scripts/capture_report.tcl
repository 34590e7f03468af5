set_thread_count $::env(CAPTURE_THREADS)

read_liberty $::env(CAPTURE_SLOW_LIB)
foreach macro_lib $::env(CAPTURE_SRAM_LIBS) {
  read_liberty $macro_lib
}
read_db $::env(CAPTURE_DB)
set ::clock_tree_built 1
source $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS AT THE SLOW CORNER
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CAPTURE_RULES)
write_spef [file join $::env(CAPTURE_WORK) ss.spef]
read_spef [file join $::env(CAPTURE_WORK) ss.spef]

# CAPTURE REGISTERS
# Each packet buffer's port 1 read data bit b is captured by read_data[b]. The distance is taken from the
# register's centre to the centre of the macro's dout1[b] pin.
set block [ord::get_db_block]
set status 0
set macros {}
foreach inst [$block getInsts] {
  if {[string match u_inp.u_packet_*.u_macro [$inst getName]]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 4} {
  puts "FAIL found [llength $macros] packet buffer macros, not 4"
  exit 1
}
foreach macro [lsort $macros] {
  set unit [string range $macro 0 end-8]
  set distances {}
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $unit.read_data $name] != 0 || ![regexp {read_data\\?\[(\d+)\\?\]} $name -> bit]} {
      continue
    }
    set term [[$block findInst $macro] findITerm "dout1\[$bit\]"]
    if {$term eq "NULL"} {
      puts "FAIL $macro has no pin dout1\[$bit\]"
      set status 1
      continue
    }
    set pin [$term getBBox]
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)}]
    lappend distances [ord::dbu_to_microns [expr {round($dx + $dy)}]]
    lappend pins [get_pins $name/D]
  }
  if {[llength $distances] != 32} {
    puts "FAIL $unit: [llength $distances] capture registers, not 32"
    set status 1
    continue
  }
  set sorted [lsort -real $distances]
  set path [lindex [find_timing_paths -to [concat {*}$pins] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL $unit: no timed path to its capture registers"
    set status 1
    continue
  }
  set slack [sta::format_time [$path slack] 3]
  puts [format "%-16s 32 registers, %6.1f to %6.1f um from their pins (median %6.1f), worst setup slack %s ns" \
    $unit [lindex $sorted 0] [lindex $sorted end] [lindex $sorted 16] $slack]
}
exit $status
