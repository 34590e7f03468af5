# ROUTED LENGTH BY LAYER
# Walks the wire shapes of every signal net of the routed database and sums their lengths per routing layer, in
# microns. Vias are left out.
set_thread_count 4
read_db $::env(DIAGNOSIS_DB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set layers {li1 met1 met2 met3 met4 met5}

set out [open $::env(DIAGNOSIS_TABLE) w]
puts $out [join [concat net $layers] "\t"]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set length [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict incr length [[$shape getTechLayer] getName] [$shape getLength]
  }
  puts $out [join [concat [list [$net getName]] [lmap layer $layers {
    format %.1f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / $microns}]
  }]] "\t"]
}
close $out
puts "wrote $::env(DIAGNOSIS_TABLE)"
