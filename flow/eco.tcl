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

proc eco_scenes {modes} {
  if {$modes eq "*"} {
    return [sta::get_scenes *]
  }
  return [sta::get_scenes -modes $modes *]
}

proc eco_worst {type {modes *}} {
  set worst 1e30
  foreach scene [eco_scenes $modes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $type])}]
  }
  return $worst
}

# THRESHOLD MOVES
# A swap between the LVT and RVT versions of a cell keeps its wires, so it
# is timed exactly on the extracted parasitics. The resizer times each net
# that it edits without wires instead: on a copy of run release-5835244's
# routed database it estimated func setup at +21.2 ps, and extraction gave
# +11.1 ps. So the setup and hold targets are met by swaps where they can
# be, worst endpoint first. Data cells go to LVT for setup and to RVT for
# hold, and the clock buffer of the capturing register (setup) or of the
# launching one (hold) goes to RVT. A move is kept only if it raises its
# endpoint, leaves the worst slack of its own check no lower, and keeps the
# worst slack of the other check at its value or its target.
proc eco_twin {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_[LR]$} $name "_$vt" twin] || $twin eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc eco_clock_buffer {inst} {
  if {$inst eq "NULL"} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
      }
    }
  }
  return NULL
}

proc eco_threshold_moves {type target other_target modes} {
  set other [expr {$type eq "max" ? "min" : "max"}]
  set property [expr {$type eq "max" ? "slack_max" : "slack_min"}]
  set scenes [eco_scenes $modes]
  set moves 0
  set moved [dict create]
  set left [dict create]
  while {1} {
    set path_end ""
    foreach candidate [find_timing_paths -path_delay $type -scenes $scenes -slack_max $target \
        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      if {![dict exists $left [get_full_name [get_property $candidate endpoint]]]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set endpoint [get_property $path_end endpoint]
    set endpoint_name [get_full_name $endpoint]
    set start_inst [sta::sta_to_db_inst [[get_property $path_end startpoint] instance]]
    set end_inst [sta::sta_to_db_inst [$endpoint instance]]

    # Candidates, nearest the endpoint first
    set vt [expr {$type eq "max" ? "L" : "R"}]
    set candidates {}
    foreach point [lreverse [get_property $path_end points]] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne $end_inst && [lsearch -exact $candidates $inst] < 0} {
        lappend candidates $inst $vt
      }
    }
    set clock_buffer [eco_clock_buffer [expr {$type eq "max" ? $end_inst : $start_inst}]]
    if {$clock_buffer ne "NULL"} {
      lappend candidates $clock_buffer R
    }

    set worst [eco_worst $type $modes]
    set before [get_property $endpoint $property]
    set other_before [eco_worst $other]
    set kept 0
    foreach {inst vt} $candidates {
      set master [eco_twin $inst $vt]
      if {$master eq "NULL" || [dict exists $moved [$inst getName]]} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      set after [get_property $endpoint $property]
      if {$after > $before + 0.05 && [eco_worst $type $modes] >= $worst
          && [eco_worst $other] >= min($other_before, $other_target * 1e-12)} {
        dict set moved [$inst getName] 1
        incr moves
        eco_note [format "%s %s: %s to %s, %.1f to %.1f ps" $type $endpoint_name \
          [$inst getName] [$master getName] $before $after]
        set kept 1
        break
      }
      $inst swapMaster $old
    }
    if {!$kept} {
      eco_note [format "%s %s stays at %.1f ps, no threshold move raises it" $type $endpoint_name $before]
      dict set left $endpoint_name 1
    }
  }
  return $moves
}

# Instances as routed, to find every net that the edits touch. The LVT and
# RVT versions of a cell differ only in their implant layers, so a swap
# between them leaves every wire as it is. An input swap or a removed
# buffer keeps a cell in place but changes the nets on its pins.
proc eco_footprint {inst} {
  set master [regsub {_[LR]$} [[$inst getMaster] getName] ""]
  return [list $master {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# TARGETS
# The previous release's margins are the floor: func setup +18.5 ps at SS
# and func hold +6.9 ps at FF. The setup target leaves 5.5 ps for the
# edits that follow the moves. This session reads the worst func hold
# 1.2 ps lower than sign-off on run release-5835244, and the removal of
# the reset ports lower still, because the port delays count from a mean
# clock arrival that it takes again with six scenes loaded. On the first
# pass's result of run release-f23c99a it read the capture removal of
# u_core_reset at -8.7 ps where sign-off read +4.8 ps. The hold repair
# still buffers the reset path for that reading, which the recovery check
# can afford, and the stage then ends on its pass count.
set setup_target 24.0
set hold_target 8.0

# PASSES
# Each pass times the routed database with the kit's extraction rules, as
# the final report and sign-off use them, moves thresholds, and stops when
# nothing misses. The edited nets are timed without wires until they are
# routed, and on run route-k9-r6-skew their wires took 3.3 ps of setup
# back, so the next pass judges the routed result. A third pass on run
# route-k9-r6-skew stopped in its slew repair with RSZ-0074 (a net's global
# route reached only one of its two pins after the second window routing),
# so the stage stops after two.
set max_passes 2
set source 5_route_drt
for {set pass 1} {1} {incr pass} {
  eco_extract $source
  eco_summary "pass $pass"
  set moves [eco_threshold_moves max $setup_target $hold_target func]
  incr moves [eco_threshold_moves min $hold_target $setup_target *]
  if {$moves > 0} {
    eco_summary "moved $pass"
  }
  set worst_setup [eco_worst max func]
  set worst_hold [eco_worst min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$worst_setup >= $setup_target * 1e-12 && [eco_worst max] >= 0 && $worst_hold >= 0 && $electrical == 0} {
    write_db $::env(RESULTS_DIR)/5_route.odb
    if {$pass == 1 && $moves == 0} {
      eco_note "nothing to mend, the routed database is kept as it is"
    } else {
      eco_note "targets met in pass $pass, with $moves threshold moves in it"
    }
    break
  }
  if {$pass > $max_passes} {
    write_db $::env(RESULTS_DIR)/5_route.odb
    eco_note "misses left after $max_passes passes"
    break
  }

  set routed [dict create]
  set connected [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [eco_footprint $inst]
    dict set connected [$inst getName] [eco_connections $inst]
  }
  remove_fillers
  global_route -start_incremental

  # REPAIR
  # Setup is left to the threshold moves. On run release-f23c99a the
  # resizer's sizing and input swaps, timed on unwired nets, estimated
  # +16.8 ps where the moves had left +4.0 ps, and the routed result read
  # -0.5 ps. Slew and capacitance are repaired only where they miss: in
  # the second pass of that run repair_design stopped with RSZ-0074 on a
  # net whose global route reached one of its three pins after the window
  # routing, with no slew or capacitance miss to mend. A 3 ps hold margin
  # covers only the edited nets.
  if {$electrical > 0} {
    repair_design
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
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [eco_footprint $inst]} {
      foreach before [dict get $connected $name] after [eco_connections $inst] {
        if {$before eq $after} {
          continue
        }
        foreach net_name [list $before $after] {
          if {$net_name eq ""} {
            continue
          }
          set net [$block findNet $net_name]
          if {$net != "NULL" && ![$net isSpecial]} {
            dict set changed $net_name 1
          }
        }
      }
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
  if {$moves == 0 && $changed_nets eq ""} {
    global_route -end_incremental -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RESULTS_DIR)/5_route.odb
    eco_note "pass $pass changed nothing, the misses above are left to sign-off"
    break
  }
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
