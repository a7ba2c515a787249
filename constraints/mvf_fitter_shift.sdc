set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

proc mvf_shift_pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    error "mvf_fitter_shift.sdc: no pin matches $pattern"
  }
  return $found
}

# CLOCKS
# Both clocks shift at 100 MHz in phase, so paths between them are timed as
# synchronous. The lockup latch at the clk_rx end of its chain covers the skew.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_rx -period 10000 [get_ports clk_rx]
set_clock_uncertainty -setup 120 [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# MODE
# Shift holds scan_en and test_mode high. The resets stay free and are timed
# through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# PORTS
set rx_clock [at_mean_arrival clk_rx]
set core_clock [at_mean_arrival clk_core]
set rx_inputs [get_ports {rx_valid rx_data[*]}]
set core_inputs [get_ports {rst_core_n rst_rx_n out_ready test_mode scan_en scan_in[*]}]

set_input_delay {*}$rx_clock -max 4000 $rx_inputs
set_input_delay {*}$rx_clock -min 0 $rx_inputs
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# FIFO CROSSINGS
# While scan_en is 1 every flop loads its SI input, so the functional D
# inputs of the FIFO crossings capture nothing in this mode. The timer does
# not select the scan mux by case analysis inside the cell, and with both
# clocks in phase it would time these asynchronous paths for hold as
# synchronous ones. They keep the same one-period bound as in mission mode.
set fifo_rx_to_core [list \
  [mvf_shift_pins {*u_fifo.u_write_pointer_sync.stage1*/D}] \
  [mvf_shift_pins {*u_fifo.out_entry*/D}]]
set fifo_core_to_rx [mvf_shift_pins {*u_fifo.u_read_pointer_sync.stage1*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_rx] -to $fifo_rx_to_core
set_false_path -hold -from [get_clocks clk_rx] -to $fifo_rx_to_core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to $fifo_core_to_rx
set_false_path -hold -from [get_clocks clk_core] -to $fifo_core_to_rx
