# Insertion delay and skew of the built clock trees, with the registers on
# the port paths listed against their clock's range. Run in openroad with
# MVF_ODB (a database after the tree), PROJECT_DIR and, if there is one,
# MVF_SPEF; the slow corner's libraries come from SLOW_LIB_FILES.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MVF_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/mvf_fitter_func.sdc
if {[info exists ::env(MVF_SPEF)] && $::env(MVF_SPEF) ne ""} {
  read_spef $::env(MVF_SPEF)
  puts "parasitics: $::env(MVF_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# CLOCK TREES
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

# PORT REGISTERS
# Arrivals are the late rising edge at each register's clock pin, against
# the mean over every register of the same clock.
proc clock_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "clock_report: no clock reaches [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  error "clock_report: [get_full_name $cell] has no clock pin"
}

proc port_registers {direction ports} {
  set registers {}
  if {$direction eq "in"} {
    set path_ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 100]
  }
  foreach path_end $path_ends {
    if {$direction eq "in"} {
      set pin [get_property $path_end endpoint]
    } else {
      set pin [get_property $path_end startpoint]
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  return $registers
}

sta::worst_slack_cmd max
set means [dict create]
foreach clock {clk_core clk_rx} {
  set total 0.0
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach pin $pins {
    set total [expr {$total + [clock_pin_arrival $pin]}]
  }
  dict set means $clock [expr {$total / [llength $pins]}]
  puts [format "%s: mean late arrival %.3f ns over %d register clock pins" $clock [dict get $means $clock] [llength $pins]]
}

set failed 0
puts [format "%-22s %-9s %9s %9s %9s %14s" "port group" clock registers min_ns max_ns off_mean_ps]
foreach {name direction clock pattern} {
  "rx_valid rx_data"   in  clk_rx   {rx_valid rx_data[*]}
  "out_ready"          in  clk_core {out_ready}
  "out_valid out_data" out clk_core {out_valid out_data[*]}
} {
  set registers [port_registers $direction [get_ports $pattern]]
  if {[dict size $registers] == 0} {
    puts "clock_report: no register on the paths of $name"
    set failed 1
    continue
  }
  set arrivals {}
  dict for {register cell} $registers {
    lappend arrivals [clock_pin_arrival [register_clock_pin $cell]]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [dict get $means $clock]
  set off [expr {max(abs($high - $mean), abs($low - $mean)) * 1000}]
  puts [format "%-22s %-9s %9d %9.3f %9.3f %14.1f" $name $clock [dict size $registers] $low $high $off]
}
if {$failed} {
  exit 1
}
