# The scan_en buffer tree of a routed database in the capture mode: its
# buffers by depth, the insertion delay from the port to the SE pins, the
# slew at the SE pins, and the worst setup and hold on them. Run in openroad
# with MVF_LIB_FILES (one corner), MVF_ODB, MVF_SPEF and PROJECT_DIR.
foreach lib $::env(MVF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MVF_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/mvf_fitter_capture.sdc
read_spef $::env(MVF_SPEF)

# TREE
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan_en_report: no port scan_en"
}
set buffers {}
set sinks {}
set pending [list [list [$port getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      dict incr buffers [expr {$depth + 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict lappend sinks $depth "[$inst getName]/SE"
    } else {
      error "scan_en_report: the tree reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
    }
  }
}
set sink_pins {}
foreach depth [lsort -integer [dict keys $sinks]] {
  puts [format "scan_en_report: depth %2d, %5d SE pins" $depth [llength [dict get $sinks $depth]]]
  lappend sink_pins {*}[dict get $sinks $depth]
}
foreach depth [lsort -integer [dict keys $buffers]] {
  puts [format "scan_en_report: depth %2d, %5d buffers" $depth [dict get $buffers $depth]]
}
puts "scan_en_report: [llength $sink_pins] SE pins, [tcl::mathop::+ {*}[dict values $buffers]] buffers"

# INSERTION DELAY, SLEW AND SLACK
# The insertion delay counts from the port, whose own arrival is the input
# delay after the reference register's clock.
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set time [$path arrival]
    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
      set best $time
    }
  }
  if {$best eq ""} {
    error "scan_en_report: no arrival at [get_full_name $pin]"
  }
  return $best
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set port_pin [sta::find_pin scan_en]
set port_early [arrival $port_pin min]
set port_late [arrival $port_pin max]
set shortest 1e30
set longest -1e30
set slew 0
set setup 1e30
set hold 1e30
foreach name $sink_pins {
  set pin [get_pins $name]
  set early [expr {[arrival $pin min] - $port_early}]
  set late [expr {[arrival $pin max] - $port_late}]
  if {$early < $shortest} {
    set shortest $early
    set shortest_pin $name
  }
  if {$late > $longest} {
    set longest $late
    set longest_pin $name
  }
  set slew [expr {max($slew, [get_property $pin slew_max])}]
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "scan_en_report: insertion delay %.1f to %.1f ps, spread %.1f ps" \
  [expr {$shortest * 1e12}] [expr {$longest * 1e12}] [expr {($longest - $shortest) * 1e12}]]
puts "scan_en_report: shortest to $shortest_pin, longest to $longest_pin"
puts [format "scan_en_report: worst slew at an SE pin %.1f ps" $slew]
puts [format "scan_en_report: worst SE setup slack %.1f ps, hold slack %.1f ps" $setup $hold]
