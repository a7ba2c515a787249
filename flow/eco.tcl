source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unfixed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

proc eco_note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc eco_slack {label} {
  foreach side {max min} {
    eco_note [format "%-9s %s worst slack %s ps, total negative slack %s ps" $label $side \
      [sta::format_time [sta::worst_slack_cmd $side] 1] \
      [sta::format_time [sta::total_negative_slack_cmd $side] 1]]
  }
}

# PARASITICS
# The same rules and via resistances as the final report's extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_unfixed.spef
read_spef $::env(RESULTS_DIR)/5_route_unfixed.spef
eco_slack before

# Instances as routed, to find every net that the edits below touch
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# PORT BUFFERS
# The scan ports arrive with the stitching, after the flow has buffered its
# ports, so some scan_in pins reach a flop directly and each scan_out comes
# straight from its gate.
set port_buffers 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      continue
    }
  }
  set box [$bterm getBBox]
  set um [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer_[incr port_buffers]
}
eco_note "port buffers inserted: $port_buffers"

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. This session has
# the slow and fast corners only, and on the leaf nets the slow corner's slew
# is about 1.27 times the typical one, so a leaf whose sinks pass 70 ps at
# the slow corner gets the next larger buffer.
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set resized_leaves {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  if {$slew <= 70.0} {
    continue
  }
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set name [$driver getName]
  if {$name in $resized_leaves} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![dict exists $clock_upsize $master]} {
    eco_note [format "clock leaf %s %s has no larger size, sink %s at %.1f ps" $name $master [get_full_name $pin] $slew]
    continue
  }
  set bigger [dict get $clock_upsize $master]
  replace_cell $name $bigger
  lappend resized_leaves $name
  eco_note [format "clock leaf %s %s -> %s, sink %s at %.1f ps" $name $master $bigger [get_full_name $pin] $slew]
}

# SLEW AND CAPACITANCE
repair_design

# HOLD
# The margin covers the difference between this extraction of the edited
# nets and sign-off's, and the few picoseconds that flat timing at the chip
# level adds.
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
eco_slack repaired

# PLACEMENT
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]]
      && [lindex [dict get $routed [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed [$inst getName]] && [dict get $routed [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_note "nets rerouted: [dict size $changed_nets]"

global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 921 "eco: the design has unrouted nets"
}

# FILLER
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECK
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_eco.spef
eco_slack after
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
