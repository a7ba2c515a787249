source $::env(FLOW_DIR)/eco_route.tcl
set report [open $::env(REPORTS_DIR)/eco.rpt w]

proc eco_note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc eco_summary {label} {
  foreach mode {func shift capture} {
    set setup 1e30
    set hold 1e30
    foreach scene [sta::get_scenes -modes $mode *] {
      set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
      set hold [expr {min($hold, [sta::worst_slack_scene $scene min])}]
    }
    eco_note [format "%-8s %-5s setup %8s ps, hold and removal %8s ps" $label $mode \
      [sta::format_time $setup 1] [sta::format_time $hold 1]]
  }
  eco_note [format "%-8s slew %d, capacitance %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Extraction rewrites the wires of the session it runs in and drops the
# router's patches, so it runs in a process of its own on a copy.
proc eco_extract {name} {
  set copy $::env(RESULTS_DIR)/$name.extract.odb
  set script $::env(OBJECTS_DIR)/$name.extract.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $::env(RESULTS_DIR)/$name.spef"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $script >@ stdout 2>@ stderr
  file delete $copy
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# LIBRARIES AND SCENES
# The three sign-off modes at both corners, as in the pass after global
# routing. Every scene must exist before the layer RC is set.
set corners $::env(CORNERS)
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/5_route_drt.odb
set block [ord::get_db_block]

set_mode func
set_mode shift
set_mode capture
foreach mode {func shift capture} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene shift_[lindex $corners 0]]
read_sdc -mode shift $::env(MVF_SHIFT_SDC_FILE)
# The mean-arrival helper refuses an input delay with a reference pin on a
# port that already has one, because OpenSTA can't replace it. In another
# mode nothing is replaced, so its record is cleared first.
set ::clock_arrival::referenced {}
sta::set_cmd_scene [sta::find_scene capture_[lindex $corners 0]]
read_sdc -mode capture $::env(MVF_CAPTURE_SDC_FILE)
sta::set_cmd_scene [sta::find_scene func_[lindex $corners 0]]
read_sdc -mode func $::env(RESULTS_DIR)/5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

proc eco_worst {type} {
  set worst 1e30
  foreach scene [sta::get_scenes *] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $type])}]
  }
  return $worst
}

# Instances as routed, to find every net that the edits touch. The LVT and
# RVT versions of a cell differ only in their implant layers, so a swap
# between them leaves every wire as it is.
proc eco_footprint {inst} {
  set master [regsub {_[LR]$} [[$inst getMaster] getName] ""]
  return [list $master {*}[$inst getLocation] [$inst getOrient]]
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# PASSES
# Each pass times the routed database with the kit's extraction rules, as
# the final report and sign-off use them, and stops when nothing misses.
# The edited nets are timed without wires until they are routed, and on run
# route-k9-r6-skew their wires took 3.3 ps of setup back, so each repair
# keeps a 5 ps setup margin and the next pass judges the routed result.
# A third pass on run route-k9-r6-skew stopped in its slew repair with
# RSZ-0074 (a net's global route reached only one of its two pins after the
# second window routing), so the stage stops after two.
set max_passes 2
set setup_margin 5.0
set source 5_route_drt
for {set pass 1} {1} {incr pass} {
  eco_extract $source
  eco_summary "pass $pass"
  set worst_setup [eco_worst max]
  set worst_hold [eco_worst min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0} {
    if {$pass == 1} {
      eco_note "nothing to mend, the routed database is kept as it is"
      write_db $::env(RESULTS_DIR)/5_route.odb
    } else {
      eco_note "clean after [expr {$pass - 1}] passes"
    }
    break
  }
  if {$pass > $max_passes} {
    eco_note "misses left after $max_passes passes"
    break
  }

  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [eco_footprint $inst]
  }
  remove_fillers
  global_route -start_incremental

  # REPAIR
  # Setup is mended by threshold swaps first, which need no routing, then
  # by sizing and input swaps, whose nets keep their extracted wires. From
  # the second pass on, buffers are allowed as well, since the pass after
  # times their wires. A 3 ps hold margin covers only the edited nets.
  repair_design
  if {$worst_setup < $setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -verbose
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap -verbose
    if {$pass > 1} {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
  }
  repair_timing -hold -hold_margin 3
  eco_summary "repaired $pass"

  # PLACEMENT
  # Only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]]
        && [lindex [dict get $routed [$inst getName]] 0] eq [lindex [eco_footprint $inst] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && [dict get $routed [$inst getName]] eq [eco_footprint $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set changed_nets [dict keys $changed]
  eco_note "pass $pass: nets routed again: [llength $changed_nets]"

  # A few guides of the edited nets may overflow where the buffers went in.
  # The window routing stops on any violation that it leaves, so the guides
  # are taken as they are.
  global_route -end_incremental -allow_congestion

  # ROUTING
  # Only the changed nets are routed, with every other wire held as it is.
  # The router's memory for each window grows with its threads, so it gets 4.
  mvf_eco_route $changed_nets 4
  if {![design_is_routed]} {
    utl::error FLW 921 "eco: the design has unrouted nets"
  }

  # FILLER
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/5_route.odb
  set source 5_route_eco_$pass
}
close $report
