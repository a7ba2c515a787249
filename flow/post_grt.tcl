# The flow's global-route stage repairs under the mission constraints only,
# and its session can neither clear them nor take a second mode once the
# design is timed. This stage loads its database again with the three
# sign-off modes at both corners, so that every repair below is timed in
# all six scenes.

proc mvf_slack_report {label scenes} {
  set setup 1e30
  foreach scene $scenes {
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
  }
  set hold 1e30
  set removal 1e30
  foreach path_end [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1] {
    if {[$path_end check_role] eq "removal"} {
      set removal [expr {min($removal, [$path_end slack])}]
    } else {
      set hold [expr {min($hold, [$path_end slack])}]
    }
  }
  set line [format "post_grt: %-14s" $label]
  foreach {name slack} [list setup $setup hold $hold removal $removal] {
    set text [expr {$slack >= 1e29 ? "none" : [sta::format_time $slack 1]}]
    append line [format " %s %8s" $name $text]
  }
  puts "$line ps"
}

proc mvf_report_all {label} {
  mvf_slack_report "$label shift" [sta::get_scenes -modes shift *]
  mvf_slack_report "$label capture" [sta::get_scenes -modes capture *]
  mvf_slack_report "$label func" [sta::get_scenes -modes func *]
}

# LIBRARIES AND SCENES
# Every scene must exist before the layer RC is set, because the estimator
# sizes its tables by the scene count then and aborts on a scene added later.
set corners $::env(CORNERS)
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/5_1_grt_func.odb

set_mode func
set_mode shift
set_mode capture
foreach mode {func shift capture} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# CONSTRAINTS
# SDC commands go to the mode of the command scene, whatever read_sdc -mode
# says. The shift SDC is read first, while no other mode has clocks, so that
# its port budgets take the same reference registers as in a session alone.
# The capture SDC follows, and its reference registers are chosen with the
# shift clocks present, which can move them by a few ps against sign-off's
# choice in a session of its own.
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
read_sdc -mode func $::env(RESULTS_DIR)/5_1_grt.sdc

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
mvf_report_all before

# insert_buffer legalizes each new buffer, and without the placer's grid,
# which a first legalization builds, it stops with a floating point error.
detailed_placement

global_route -start_incremental

# SCAN HOPS
# A scan hop is a short wire from one flop's QN to the next flop's SI, and the
# global-route estimate gives it more delay than extraction. On run
# route-k9-r5 these hops held +5 ps here and missed by 6.7 ps at FF after
# extraction, so every SI pin under 15 ps of hold slack gets a buffer.
set hop_margin 15.0
set hop_buffer BUFx2_ASAP7_75t_R
set hop_count 0
for {set round 1} {$round <= 3} {incr round} {
  set short_hops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/SI"]
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hop_margin} {
      lappend short_hops $pin
    }
  }
  puts "post_grt: round $round, [llength $short_hops] SI pins under $hop_margin ps of hold slack"
  if {[llength $short_hops] == 0} {
    break
  }
  if {[llength $short_hops] <= 20} {
    foreach pin $short_hops {
      puts [format "post_grt:   %s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
    }
  }

  # Pins still short after a round are left to the hold repair below. On
  # the first build with the capture mode, rounds 2 and 3 each found one SI
  # pin under the margin, a different one each time, because legalizing a
  # round's buffers moved a hop that had passed.
  if {$round > 1 && [llength $short_hops] >= $previous_count} {
    puts "post_grt: the hop buffers of round [expr {$round - 1}] did not reduce the count, the hold repair takes the rest"
    break
  }
  set previous_count [llength $short_hops]
  foreach pin $short_hops {
    insert_buffer -buffer_cell $hop_buffer -load_pins [list $pin] \
      -buffer_name scan_hop_$hop_count -net_name scan_hop_net_$hop_count
    incr hop_count
  }
  detailed_placement
  estimate_parasitics -global_routing
}
puts "post_grt: $hop_count buffers on scan hops"

# HOLD AND REMOVAL IN EVERY MODE
# Removal on the asynchronous resets counts as a hold endpoint, and in
# capture the scan_en paths to the SE pins are hold endpoints too. No buffer
# is accepted that costs setup in any of the six scenes.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -global_routing
mvf_report_all "after hold"

# SLEW AFTER HOLD BUFFERS
# The stage repairs slew before its hold buffers, which can then drive the
# old load wire alone. Slew and capacitance are repaired again with 10% in
# hand for extraction, and hold once more behind it.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
mvf_report_all after
report_checks -path_delay min -scenes [sta::get_scenes -modes shift *] -group_path_count 1 -format end
report_checks -path_delay min -scenes [sta::get_scenes -modes capture *] -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_1_grt.odb
