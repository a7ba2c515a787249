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
# The launching register's clock pin is the first point of each path, and
# its arrival there is the register's insertion delay.
proc register_arrival {cell} {
  set path_end [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "clock_report: no path starts at [get_full_name $cell]"
  }
  set point [lindex [get_property $path_end points] 0]
  return [expr {[get_property $point arrival] * 1e9}]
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

set failed 0
puts [format "%-34s %-9s %9s %9s %9s %9s" "port group" clock registers min_ns max_ns spread_ps]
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
    lappend arrivals [register_arrival $cell]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-34s %-9s %9d %9.3f %9.3f %9.1f" $name $clock [dict size $registers] \
    $low $high [expr {($high - $low) * 1000}]]
}
if {$failed} {
  exit 1
}
