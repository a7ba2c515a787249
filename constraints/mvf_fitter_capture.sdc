set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

proc mvf_capture_pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    error "mvf_fitter_capture.sdc: no pin matches $pattern"
  }
  return $found
}

# CLOCKS
# The tester drives both clocks at 100 MHz in phase, as in shift, so paths
# between them are timed as synchronous. A capture cycle pulses one of them.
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
# test_mode is static, set before a test and held through it, so it is held
# at 1. scan_en falls after the last shift edge and rises after the capture
# edge, so it stays free and is timed from its port to every SE pin. The
# resets stay free and are timed through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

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
# A path between the clocks is launched at the last shift edge and captured
# one tester period later, since a capture cycle pulses one clock and never
# both, and while scan_en is 1 the functional D inputs are not selected. The
# FIFO pointer and storage paths therefore keep the mission mode's one-period
# bound without a hold check, on the same D pins as in shift. Every other
# path between the clocks, the ports into clk_rx included, is timed as
# synchronous.
set fifo_rx_to_core [list \
  [mvf_capture_pins {*u_fifo.u_write_pointer_sync.stage1*/D}] \
  [mvf_capture_pins {*u_fifo.out_entry*/D}]]
set fifo_core_to_rx [mvf_capture_pins {*u_fifo.u_read_pointer_sync.stage1*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_rx] -to $fifo_rx_to_core
set_false_path -hold -from [get_clocks clk_rx] -to $fifo_rx_to_core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to $fifo_core_to_rx
set_false_path -hold -from [get_clocks clk_core] -to $fifo_core_to_rx
