# SCAN ENABLE TREE
# scan_en falls after the last shift edge and rises after the capture edge,
# and reaches every scan flop's SE pin and every clock gate's SE pin. The
# general repair strings a net of this size into one long buffer chain (67
# stages on run route-k9-r9), so the tree is planned here instead. Its loads
# are split by location into groups of at most tree_fanout pins within
# tree_span um, and each group gets a buffer at its centre. The buffers are
# grouped again by location, tree_branch_fanout at a time within twice the
# span of the level below, until the port drives one root buffer, so that
# every sink sits at the same depth of the planned tree. The general repair
# that follows adds repeaters on the longest branch wires and holds the
# slew limits. On the globally placed database of run route-k9-r9 this gave
# 585 buffers in four levels and 210 ps of worst slew at SS on the placement
# estimate. Without the span limit on the branches, 16 branch buffers spread
# over half the die gave 309 ps.
set tree_fanout 32
set tree_span 60.0
set tree_branch_fanout 8
set tree_leaf_cell BUFx6f_ASAP7_75t_R
set tree_branch_cell BUFx12f_ASAP7_75t_R

proc mvf_tree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most fanout loads, split at the median of the longer side
# until each group also fits within span.
proc mvf_tree_groups {loads fanout span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && max($width, $height) <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [mvf_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [mvf_tree_groups [lrange $sorted $half end] $fanout $span]]
}

set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set tree_span_dbu [expr {int($tree_span * $tree_dbu)}]
set tree_port [$tree_block findBTerm scan_en]
if {$tree_port eq "NULL"} {
  utl::error FLW 951 "scan_enable_tree: no port scan_en"
}
set tree_net [$tree_port getNet]

# LOADS
# Only SE pins of scan flops and clock gates may hang on the port's net.
set tree_loads {}
foreach iterm [$tree_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin ne "SE" || !([string match SDF* $master] || [string match ICG* $master])} {
    utl::error FLW 952 "scan_enable_tree: scan_en also drives [[$iterm getInst] getName]/$pin"
  }
  lappend tree_loads [list [$iterm getInst] {*}[mvf_tree_location $iterm] SE]
}
set tree_sinks [llength $tree_loads]

# LEVELS
set tree_level 0
set tree_buffers 0
while {1} {
  incr tree_level
  set span [expr {$tree_span_dbu << ($tree_level - 1)}]
  if {$tree_level == 1} {
    set groups [mvf_tree_groups $tree_loads $tree_fanout $span]
  } else {
    set groups [mvf_tree_groups $tree_loads $tree_branch_fanout $span]
  }
  set last [expr {[llength $groups] == 1}]
  set cell [expr {$tree_level == 1 ? $tree_leaf_cell : $tree_branch_cell}]
  set next_loads {}
  set index 0
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load inst x y pin
      lappend pins [get_pins [$inst getName]/$pin]
      incr sum_x $x
      incr sum_y $y
    }

    # The root buffer stands at the port, so that the port drives one input.
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$last} {
      set box [[lindex [$tree_port getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name scan_en_tree_${tree_level}_$index
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $tree_dbu}] [expr {double($y) / $tree_dbu}]] \
      -buffer_name $name -net_name ${name}_net
    # The buffer takes a numbered name, so it is found as the new driver.
    set first [lindex $group 0]
    set inst [[[[[lindex $first 0] findITerm [lindex $first 3]] getNet] getFirstOutput] getInst]
    lappend next_loads [list $inst $x $y A]
    incr index
    incr tree_buffers
  }
  puts "scan_enable_tree: level $tree_level, [llength $groups] buffers of $cell"
  set tree_loads $next_loads
  if {$last} {
    break
  }
}
puts "scan_enable_tree: $tree_sinks SE pins, $tree_buffers buffers in $tree_level levels"
