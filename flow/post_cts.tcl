# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest register whose clock comes
# from the same port through buffers and inverters only, so that no clock
# gate sits in front of a macro. A macro's clock pin is a heavy load, and
# the two track SRAMs on one leaf gave it 78 ps of slew at SS, so a leaf
# takes one SRAM at most.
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
set sram_leaves {}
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
    if {[dict get $leaf_root $net_name] ne $root_port || $net_name in $sram_leaves} {
      continue
    }
    set best_net $net
    set best_distance $distance
  }
  if {$best_net == ""} {
    utl::error FLW 913 "post_cts: no ungated leaf of $root_port for $inst_name"
  }
  $clock_pin connect $best_net
  lappend sram_leaves [$best_net getName]
  puts [format "post_cts: %s clk on %s, %.1f um from its nearest register" $inst_name \
    [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# PORT BUFFER ON CLK_CORE
# The tree builder puts its root buffers at the middle of the tree, so the
# clk_core port drove 34 fF of wire to them, with 149 ps of delay and 327 ps
# of slew at SS against the library's 320 ps, and none of that delay lies on
# a tree pin where the common-path credit could take back its derate. A
# large buffer at the port drives that wire instead.
set port_pin [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root_x [expr {min(max(([$port_pin xMin] + [$port_pin xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
set root_y [expr {min(max(([$port_pin yMin] + [$port_pin yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
# The SRAM pins moved above leave the estimate stale, and insert_buffer
# stops on that (EST-0104) unless the wires are estimated again first.
estimate_parasitics -placement
insert_buffer -net clk_core -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {$root_x / double([$block getDbUnitsPerMicron])}] [expr {$root_y / double([$block getDbUnitsPerMicron])}]] \
  -buffer_name clkbuf_port_clk_core -net_name clknet_port_clk_core
detailed_placement

# GATED GROUPS
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement

# LATE CAPTURE OF THE TOP PARTIAL PRODUCTS
# The top slice of a lane's z product, z_part_3, multiplies the position by
# the five-bit top slice of the weight and ends the longest paths from the
# weight registers. On run route-k9-r6-skew it held the worst endpoints at
# global routing (-34.2 ps, against -21.5 ps for the next group, the pT
# sums) and the one setup miss at sign-off (-9.6 ps), where the capture
# clock reached it 67 ps before the launch clock reached the weight.
# The z_part_3 clock pins of each leaf therefore get a buffer of their own
# (one BUFx4 gave 27 to 34 ps on that tree) where that raises the worse of
# two slacks: setup into the group's D pins and setup of the paths that
# start at its registers, which end in z_product and had 3.2 ps to spare
# after the tree of that run. A buffer that leaves the worse slack lower
# is taken out again, and a group with 60 ps of setup into it or more is
# left alone.
set skew_late_pattern {\.u_lane\.z_part_3\\?\[}
set skew_buffer BUFx4_ASAP7_75t_L
set skew_expected 30e-12
set skew_useful 60e-12

proc mvf_group_slacks {iterms} {
  set data 1e30
  set launch 1e30
  foreach iterm $iterms {
    set inst_name [[$iterm getInst] getName]
    foreach term {D QN Q} {
      set pin [sta::find_pin $inst_name/$term]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      # slack_max is in the SDC's unit, ps
      set slack [expr {$slack * 1e-12}]
      if {$term eq "D"} {
        set data [expr {min($data, $slack)}]
      } else {
        set launch [expr {min($launch, $slack)}]
      }
    }
  }
  return [list $data $launch]
}

set skew_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp $skew_late_pattern [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  dict lappend skew_pins [[$iterm getNet] getName] $iterm
}
set skew_pin_count [llength [concat {*}[dict values $skew_pins]]]
if {$skew_pin_count == 0} {
  utl::error FLW 915 "post_cts: no z_part_3 register found for the late capture"
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set skew_count 0
set skew_moved 0
dict for {net_name iterms} $skew_pins {
  lassign [mvf_group_slacks $iterms] data launch
  if {$data >= $skew_useful || $data >= $launch - $skew_expected} {
    continue
  }
  set pins [lmap iterm $iterms {mvf_sta_pin $iterm}]
  set before [mvf_mean $pins]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / [llength $iterms] / double($dbu)}] [expr {$sum_y / [llength $iterms] / double($dbu)}]]
  set old_net [[lindex $iterms 0] getNet]
  incr skew_count
  insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location $location \
    -buffer_name clkbalance_late_$skew_count -net_name clkbalance_late_net_$skew_count
  set delay [expr {[mvf_mean $pins] - $before}]
  lassign [mvf_group_slacks $iterms] data_after launch_after
  set verdict kept
  if {min($data_after, $launch_after) <= min($data, $launch)} {
    set buffer_net [[lindex $iterms 0] getNet]
    set buffer [[$buffer_net getFirstOutput] getInst]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $old_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr skew_count -1
    set verdict "taken out"
    sta::worst_slack_cmd max
  } else {
    incr skew_moved [llength $iterms]
  }
  puts [format "post_cts: %d z_part_3 clock pins on %s %.1f ps later: setup in %.1f to %.1f, out %.1f to %.1f ps, %s" \
    [llength $iterms] $net_name [expr {$delay * 1e12}] [expr {$data * 1e12}] [expr {$data_after * 1e12}] \
    [expr {$launch * 1e12}] [expr {$launch_after * 1e12}] $verdict]
}
puts "post_cts: $skew_count buffers clock $skew_moved of $skew_pin_count z_part_3 registers late"
detailed_placement

# CLOCK LEAF SLEW
# Sign-off holds clock pins to 60 ps at TT, a corner that the flow does not
# time. Run route-k9-r6-skew, routed and extracted, read up to 1.11 times at
# TT what this hook had estimated at SS on the same leaf net (0.81 in the
# median), and two gated leaves that the hook had left at 59.6 and 60.5 ps
# at SS read 66.0 and 64.5 ps at TT. A net whose worst register or macro
# clock pin sees more than 50 ps at SS (about 55.5 ps at TT at that ratio)
# therefore gets the next larger buffer or gate, and a net whose driver is
# already the largest one is split: a copy of the driver, on the same
# inputs, takes the half of the clock pins that lies beyond the median on
# the longer side of the net, since the slew of these leaves is mostly wire.
# Nets that drive only other tree cells are left alone, because a larger
# driver loads the net above it, and sizing every net took two tree nets
# to 96 and 132 ps.
set leaf_slew_limit 50.0
set leaf_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}
}

proc mvf_clock_driver {inst} {
  return [expr {[mvf_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]}]
}

# Worst slew at the register and macro clock pins of a net, 0 for none
proc mvf_leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [mvf_clock_driver [$iterm getInst]]} {
      continue
    }
    set slew [get_property [mvf_sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc mvf_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the net of a driver that is already the largest of its kind. A
# buffer's copy is named as a tree buffer, so that the hooks and the Vt
# report count it with the tree; a gate's copy stays a clock gate.
proc mvf_split_leaf {inst net index} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[mvf_pin_center $iterm]]
    }
  }
  if {[llength $loads] < 4} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]

  set master [$inst getMaster]
  set prefix [expr {[string match ICG* [$master getName]] ? "clkgate_split" : "clkbuf_split"}]
  set copy [odb::dbInst_create $block $master ${prefix}_$index]
  set copy_net [odb::dbNet_create $block clknet_split_$index]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set term_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $term_name] connect $copy_net
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $term_name] connect [$iterm getNet]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moved]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  return $count
}

set upsized 0
set split 0
for {set round 1} {$round <= 4} {incr round} {
  # A slack query brings the slews up to date after the swaps.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set over {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![mvf_clock_driver [$driver getInst]]} {
      continue
    }
    set slew [mvf_leaf_slew $net]
    if {$slew > $leaf_slew_limit} {
      lappend over [list [$driver getInst] $net $slew]
    }
  }
  puts [format "post_cts: round %d, %d leaves over %.0f ps at SS" $round [llength $over] $leaf_slew_limit]
  set changed 0
  foreach entry $over {
    lassign $entry inst net slew
    set master [[$inst getMaster] getName]
    set sizes [lindex $leaf_sizes [string match ICG* $master]]
    set index [lsearch -exact $sizes $master]
    puts [format "post_cts: %s (%s) drives %s, %d pins, at %.1f ps" \
      [$inst getName] $master [$net getName] [llength [$net getITerms]] $slew]
    if {$index < 0} {
      continue
    }
    if {$index == [llength $sizes] - 1} {
      incr split
      set count [mvf_split_leaf $inst $net $split]
      if {$count == 0} {
        incr split -1
        continue
      }
      puts "post_cts: split [$net getName], $count pins to clknet_split_$split"
    } else {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
}
puts "post_cts: $upsized leaf drivers upsized and $split leaf nets split for clock slew"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst_net ""
set worst_slew 0.0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![mvf_clock_driver [$driver getInst]]} {
    continue
  }
  set slew [mvf_leaf_slew $net]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net [$net getName]
  }
}
puts [format "post_cts: worst register or macro clock pin slew at SS %.1f ps, on %s" $worst_slew $worst_net]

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
