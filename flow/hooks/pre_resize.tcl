# The functional constraints hold scan_en and scan_mode by case analysis, which hides their fan-out trees from
# the slew and load repair of this step. Lift it here, so those trees are buffered like any other net.
unset_case_analysis [get_ports {scan_en scan_mode}]
