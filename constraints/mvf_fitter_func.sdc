set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Cells and pins are found by pattern, and a pattern that matches nothing
# stops the session, because the crossing exceptions would silently vanish.
proc mvf_pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    error "mvf_fitter_func.sdc: no pin matches $pattern"
  }
  return $found
}

# CLK_CORE
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_RX
create_clock -name clk_rx -period 4000 [get_ports clk_rx]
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
# Mission mode holds both test inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# LINK INPUT
set rx_clock [at_mean_arrival clk_rx]
set_input_delay {*}$rx_clock -max 1800 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$rx_clock -min 0 [get_ports {rx_valid rx_data[*]}]

# OUTPUT STREAM
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 500 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_clock -max 550 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]

# SCAN PATHS
# scan_in and the lockup latches carry data only while scan_en is 1, which
# mission mode never sets. scan_in is bounded like the resets, as an
# asynchronous input, because one chain starts in clk_rx and a budget from
# the clk_core tree would count that tree's latency into a clk_rx path.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  # Lockup latch into the first clk_core cell of its chain, setup bound
  set_max_delay 1176 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_core]
  # Lockup latch into clk_core, no hold check across the clocks
  set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]
}

# FIFO CROSSINGS
# The Gray pointers and the FIFO storage are bounded by one clk_core period
# instead of being timed as synchronous. A word is written at least two
# clk_core cycles before its pointer leaves the synchronizer, so a storage
# read path shorter than one period is always settled when it is sampled.
set fifo_rx_to_core [list \
  [mvf_pins {*u_fifo.u_write_pointer_sync.stage1*/D}] \
  [mvf_pins {*u_fifo.out_entry*/D}]]
set fifo_core_to_rx [mvf_pins {*u_fifo.u_read_pointer_sync.stage1*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_rx] -to $fifo_rx_to_core
set_false_path -hold -from [get_clocks clk_rx] -to $fifo_rx_to_core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to $fifo_core_to_rx
set_false_path -hold -from [get_clocks clk_core] -to $fifo_core_to_rx

# RESETS
# Both resets are asserted asynchronously and released through reset
# synchronizers. The raw paths into those synchronizers get the same
# one-period bound as the FIFO pointers.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# The write side's synchronized reset releases the read side through a
# second synchronizer in clk_core.
set read_reset [mvf_pins {*u_fifo.u_read_reset.stage*/RESETN}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_rx] -to $read_reset
set_false_path -hold -from [get_clocks clk_rx] -to $read_reset
