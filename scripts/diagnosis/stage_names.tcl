# INSTANCES OF ONE STAGE DATABASE
read_db $::env(DIAGNOSIS_DB)
set table [open $::env(DIAGNOSIS_TABLE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $table "[$inst getName]\t[[$inst getMaster] getName]"
}
close $table
