source $::env(FLOW_DIR)/eco_route.tcl
set report [open $::env(REPORTS_DIR)/eco.rpt w]

proc eco_note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc eco_summary {label} {
  foreach mode {func shift} {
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
# Both modes at both corners, as in the pass after global routing. Every
# scene must exist before the layer RC is set.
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
foreach mode {func shift} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene shift_[lindex $corners 0]]
read_sdc -mode shift $::env(MVF_SHIFT_SDC_FILE)
sta::set_cmd_scene [sta::find_scene func_[lindex $corners 0]]
read_sdc -mode func $::env(RESULTS_DIR)/5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The kit's extraction rules, as the final report and sign-off use them.
eco_extract 5_route_drt
eco_summary before

set worst_setup 1e30
set worst_hold 1e30
foreach scene [sta::get_scenes *] {
  set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max])}]
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene $scene min])}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0} {
  eco_note "nothing to mend, the routed database is kept as it is"
  close $report
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Instances as routed, to find every net that the edits touch. The LVT and
# RVT versions of a cell differ only in their implant layers, so a swap
# between them leaves every wire as it is.
proc eco_footprint {inst} {
  set master [regsub {_[LR]$} [[$inst getMaster] getName] ""]
  return [list $master {*}[$inst getLocation] [$inst getOrient]]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [eco_footprint $inst]
}

remove_fillers
global_route -start_incremental

# REPAIR
# Setup is mended by threshold swaps first, which need no routing, and then
# by sizing and pin swaps, whose nets keep their extracted wires while they
# are timed. No buffer is added for setup, because a new net would be timed
# without its wire. The extraction here is sign-off's, so a small hold
# margin covers only the edited nets' new wires.
repair_design
if {$worst_setup < 0} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -verbose
  repair_timing -setup -sequence sizeup,swap,vt_swap -verbose
}
repair_timing -hold -hold_margin 3
eco_summary repaired

# PLACEMENT
# Only new and resized cells move.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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
  set now [eco_footprint $inst]
  if {[dict exists $routed [$inst getName]] && [dict get $routed [$inst getName]] eq $now} {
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
eco_note "nets routed again: [llength $changed_nets]"

# A few guides of the edited nets may overflow where the buffers went in.
# The window routing below stops on any violation that it leaves, so the
# guides are taken as they are.
global_route -end_incremental -allow_congestion

# ROUTING
# Only the changed nets are routed, with every other wire held as it is. The
# router's memory for each window grows with its threads, so it gets 4.
mvf_eco_route $changed_nets 4
if {![design_is_routed]} {
  utl::error FLW 921 "eco: the design has unrouted nets"
}

# FILLER
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract 5_route_eco
eco_summary after
close $report
