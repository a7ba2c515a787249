# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest register whose clock comes
# from the same port through buffers and inverters only, so that no clock
# gate sits in front of a macro.
proc mvf_ungated_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input == "" || $input == "NULL"} {
      return ""
    }
    set net $input
  }
}

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net != "NULL"} {
    lappend registers [list {*}[$inst getLocation] $net]
  }
}

set leaf_root [dict create]
foreach entry $::mvf_sram_clock_pins {
  lassign $entry inst_name root_port
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best_net ""
  set best_distance 1e30
  foreach register $registers {
    lassign $register x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $leaf_root $net_name]} {
      dict set leaf_root $net_name [mvf_ungated_root $net]
    }
    if {[dict get $leaf_root $net_name] ne $root_port} {
      continue
    }
    set best_net $net
    set best_distance $distance
  }
  if {$best_net == ""} {
    utl::error FLW 913 "post_cts: no ungated leaf of $root_port for $inst_name"
  }
  $clock_pin connect $best_net
  puts [format "post_cts: %s clk on %s, %.1f um from its nearest register" $inst_name \
    [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# GATED GROUPS
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the built tree, so the SDC is read again now that
# the clock arrivals exist, and setup and hold are repaired against it.
set ::clock_tree_built 1
read_sdc $::env(MVF_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
