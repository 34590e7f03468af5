# CONSTRAINTS
# A name that matches nothing is only a warning when the constraints are read. The file is read once more with
# its messages kept, and any warning stops the flow.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_messages]
if {[llength $sdc_warnings]} {
  error "the constraints do not read cleanly:\n[join $sdc_warnings \n]"
}
