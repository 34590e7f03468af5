read_db $::env(DIAGNOSIS_DB)
set block [ord::get_db_block]
set table [open $::env(DIAGNOSIS_TABLE) w]
puts $table "net\tpins"
set names [open $::env(DIAGNOSIS_NETS)]
foreach name [split [read $names] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cut_nets: no net $name"
  }
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]:[expr {$x / 1000}]:[expr {[$term isOutputSignal] ? "driver" : "load"}]"
  }
  foreach term [$net getBTerms] {
    lappend pins "[$term getName]:port:[expr {[$term getIoType] eq "INPUT" ? "driver" : "load"}]"
  }
  puts $table "$name\t[join $pins { }]"
}
close $names
close $table
