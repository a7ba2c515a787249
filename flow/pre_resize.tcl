# TEST CONTROLS
# scan_en reaches every scan flop and clock gate, and test_mode every chain
# end and reset bypass. Mission mode holds both at 0 by case analysis, which
# keeps repair_design away from them, so the case analysis is lifted for
# this stage and both nets get buffer trees like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(FLOW_DIR)/scan_enable_tree.tcl
