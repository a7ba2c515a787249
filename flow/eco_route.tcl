# On a routed database detailed_route passes over the whole die again,
# with the memory of a first routing, and it moves nets next to the
# changed ones. So the changed nets are routed by window in other openroad
# processes, on the design cut down to the window, where every other net
# is special wiring of exactly its shapes and stays as it is.
proc mvf_eco_route {changed_nets threads} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set work [file join [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : [pwd]}] eco_route]
  file delete -force $work
  file mkdir $work

  # Extraction in this session rewrites every wire and drops the patches
  # (the small metal rectangles that meet the minimum area), and the held
  # wires are taken from here.
  if {[$block getCornerCount] > 0} {
    utl::error FLW 922 "eco route: the wires were extracted in this session, which drops their patches;\
      extract in a separate process and read the SPEF instead"
  }
  set merge {{a b} {
    if {$a eq ""} {
      return $b
    }
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
  }}
  set overlaps {{a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
  }}

  # CHANGED NETS
  # A signal net that lost its wire in the edits is routed as well.
  set changed [dict create]
  foreach item $changed_nets {
    if {[regexp {_p_odb__dbNet$} $item]} {
      set net $item
    } else {
      set net [$block findNet $item]
      if {$net == "NULL"} {
        utl::error FLW 923 "eco route: no net $item"
      }
    }
    if {[$net isSpecial]} {
      utl::error FLW 924 "eco route: [$net getName] is a special net"
    }
    dict set changed [$net getName] $net
  }
  set found 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] == "NULL" && ![dict exists $changed [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed [$net getName] $net
      incr found
    }
  }
  if {$found > 0} {
    utl::warn FLW 925 "eco route: $found other nets without wires are routed too"
  }
  set unguided {}
  dict for {name net} $changed {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      dict unset changed $name
    } elseif {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {$unguided ne ""} {
    utl::error FLW 933 "eco route: [llength $unguided] nets have no guides, first [lindex $unguided 0];\
      run global_route -end_incremental before"
  }
  if {[dict size $changed] == 0} {
    return
  }

  # HELD WIRES
  # The raw data of every other routed signal net is kept to compare at
  # the end. Its points give a box, one micron wider for widths, vias and
  # patches, that decides which windows the net enters.
  set held [dict create]
  set held_box [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire == "NULL"} {
      continue
    }
    set data {}
    set xs {}
    set ys {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      set value [$wire getData $i]
      lappend data $value
      set code [expr {[$wire getOpcode $i] & 0x1f}]
      if {$code == 4} {
        lappend xs $value
      } elseif {$code == 5} {
        lappend ys $value
      }
    }
    dict set held [$net getName] $data
    if {$xs ne "" && $ys ne ""} {
      dict set held_box [$net getName] [list [expr {[tcl::mathfunc::min {*}$xs] - $dbu}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $dbu}] [expr {[tcl::mathfunc::max {*}$xs] + $dbu}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]]
    }
  }

  # WINDOWS
  # A changed net joins the tile that holds the centre of its guides. The
  # tile size bounds the memory of each routing process.
  set tile [expr {30 * $dbu}]
  set tiles [dict create]
  set net_box [dict create]
  dict for {name net} $changed {
    set box {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set box [apply $merge $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    dict set net_box $name $box
    lassign $box x1 y1 x2 y2
    dict lappend tiles [list [expr {($x1 + $x2) / 2 / $tile}] [expr {($y1 + $y2) / 2 / $tile}]] $name
  }

  # SCRATCH INPUTS
  write_def $work/design.def
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  set layers [list -signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
  if {[$block getMinLayerForClock] > 0 && [$block getMaxLayerForClock] > 0} {
    lappend layers -clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
  }
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set die [$block getDieArea]
  set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set script [open $work/route.tcl w]
  puts $script {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $work/design.def
    foreach splice $splices {
      read_def -floorplan_initialize $splice
    }
    set block [ord::get_db_block]
    set_routing_layers {*}$layers

    set route [dict create]
    foreach name $route_nets {
      dict set route $name 1
    }
    set hold [dict create]
    foreach name $held_nets {
      dict set hold $name 1
    }
    set keep [dict create]
    foreach name $kept_wires {
      dict set keep $name 1
    }

    # WINDOW
    # Instances within 1 um of the window stay as obstacles, and the die of
    # the session holds all of them: a cell or tap that lay outside the die
    # made the router corrupt its heap and stop (run route-k9-r7, window 2 of
    # pass 1, which kept 52 cells and taps beyond its edges; with the die
    # grown over them, or with them left out, the window routed clean). The
    # die grows from the window by whole gcells, so that the gcell grid keeps
    # its lines and the guides stay on it. Whatever lies clear goes.
    set full [$block getDieArea]
    lassign $window x1 y1 x2 y2
    set margin [$block getDbUnitsPerMicron]
    set outer_x1 [expr {$x1 - $margin}]
    set outer_y1 [expr {$y1 - $margin}]
    set outer_x2 [expr {$x2 + $margin}]
    set outer_y2 [expr {$y2 + $margin}]
    lassign $window kept_x1 kept_y1 kept_x2 kept_y2
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] > $outer_x2 || [$box xMax] < $outer_x1 || [$box yMin] > $outer_y2 || [$box yMax] < $outer_y1} {
        odb::dbInst_destroy $inst
        continue
      }
      set kept_x1 [expr {min($kept_x1, [$box xMin])}]
      set kept_y1 [expr {min($kept_y1, [$box yMin])}]
      set kept_x2 [expr {max($kept_x2, [$box xMax])}]
      set kept_y2 [expr {max($kept_y2, [$box yMax])}]
    }
    set step_x [lindex $grid_pattern_x 2]
    set step_y [lindex $grid_pattern_y 2]
    lassign $grid_first first_x first_y
    set die_x1 [expr {max($first_x, $x1 - (($x1 - $kept_x1 + $step_x - 1) / $step_x) * $step_x)}]
    set die_y1 [expr {max($first_y, $y1 - (($y1 - $kept_y1 + $step_y - 1) / $step_y) * $step_y)}]
    set count_x [expr {max(1, ($kept_x2 - $die_x1 + $step_x - 1) / $step_x)}]
    set count_y [expr {max(1, ($kept_y2 - $die_y1 + $step_y - 1) / $step_y)}]
    set die_x2 [expr {min([$full xMax], $die_x1 + $count_x * $step_x)}]
    set die_y2 [expr {min([$full yMax], $die_y1 + $count_y * $step_y)}]
    puts "window $x1 $y1 $x2 $y2, die $die_x1 $die_y1 $die_x2 $die_y2"
    $block setDieArea [odb::new_Rect $die_x1 $die_y1 $die_x2 $die_y2]
    set grid [$block getGCellGrid]
    $grid resetGrid
    $grid addGridPatternX $die_x1 $count_x $step_x
    $grid addGridPatternY $die_y1 $count_y $step_y

    # HELD NETS
    # The router reads only the special wires of a special net, so every
    # segment, via and patch of a held wire is copied into one. STRIPE
    # boxes keep their ends, where NONE would extend them by half a width.
    # The router takes a box as a centre line and a width, so the width is
    # the even side.
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox xMin] > $outer_x2 || [$sbox xMax] < $outer_x1 || [$sbox yMin] > $outer_y2 || [$sbox yMax] < $outer_y1} {
              odb::dbSBox_destroy $sbox
            }
          }
        }
        continue
      }
      if {[dict exists $route $name]} {
        if {![dict exists $keep $name] && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        continue
      }
      if {![dict exists $hold $name]} {
        odb::dbNet_destroy $net
        continue
      }
      set wire [$net getWire]
      $net setSpecial
      if {$wire == "NULL"} {
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] STRIPE
            continue
          }
          set box [$shape getBox]
          set dx [$box dx]
          set dy [$box dy]
          set direction $::odb::dbSBox_HORIZONTAL
          if {($dy % 2 && $dx % 2 == 0) || ($dx < $dy && $dx % 2 == 0)} {
            set direction $::odb::dbSBox_VERTICAL
          }
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            STRIPE $direction
        }
      }

      # The path iterator skips patches. Their offsets come from the raw
      # wire codes (14 starts a patch, three operands follow), and the
      # decoder gives the layer and the point that each one is drawn from.
      set patches {}
      for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
          lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
            [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
      }
      if {$patches eq ""} {
        continue
      }
      $decoder begin $wire
      set point {0 0}
      while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [$decoder getPoint] 0 1]
        } elseif {$code == $::odb::dbWireDecoder_RECT} {
          lassign $point x y
          lassign [lindex $patches 0] px1 py1 px2 py2
          set patches [lrange $patches 1 end]
          set dx [expr {$px2 - $px1}]
          set dy [expr {$py2 - $py1}]
          set direction $::odb::dbSBox_HORIZONTAL
          if {($dy % 2 && $dx % 2 == 0) || ($dx < $dy && $dx % 2 == 0)} {
            set direction $::odb::dbSBox_VERTICAL
          }
          odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $px1}] [expr {$y + $py1}] \
            [expr {$x + $px2}] [expr {$y + $py2}] STRIPE $direction
        }
      }
    }

    # ROUTING
    read_guides $guide_file
    detailed_route -output_drc $result.drc -verbose 1 -droute_end_iter $end_iteration
    set violations [detailed_route_num_drvs]

    # RESULT
    foreach net [$block getNets] {
      if {![dict exists $route [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    write_def $result.def
    set out [open $result.txt w]
    puts $out $violations
    close $out
  }
  close $script

  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }

  # ROUTING BY WINDOW
  # A window is the box of its nets' guides, two gcells wider on each side
  # and on the gcell grid. Each window sees the wires of the windows before
  # it. When a violation remains that a held net takes part in, that net
  # is routed again with the window's nets, from its own wire, in a second
  # and longer attempt.
  set splices {}
  set new_vias [dict create]
  set routed_box [dict create]
  set released [dict create]
  set count 0
  foreach key [lsort -dictionary [dict keys $tiles]] {
    incr count
    set nets [dict get $tiles $key]
    set box {}
    foreach name $nets {
      set box [apply $merge $box [dict get $net_box $name]]
    }
    set extra {}
    foreach attempt {1 2} {
      lassign $box x1 y1 x2 y2
      lassign $die die_x1 die_y1 die_x2 die_y2
      set x1 [expr {max($die_x1, $x1 - 2 * $step_x)}]
      set y1 [expr {max($die_y1, $y1 - 2 * $step_y)}]
      set first_x [lindex $grid_x 0]
      set first_y [lindex $grid_y 0]
      foreach line $grid_x {
        if {$line <= $x1} {
          set first_x $line
        }
      }
      foreach line $grid_y {
        if {$line <= $y1} {
          set first_y $line
        }
      }
      set x1 $first_x
      set y1 $first_y
      set count_x [expr {max(1, ($x2 + 2 * $step_x - $x1 + $step_x - 1) / $step_x)}]
      set count_y [expr {max(1, ($y2 + 2 * $step_y - $y1 + $step_y - 1) / $step_y)}]
      set x2 [expr {min($die_x2, $x1 + $count_x * $step_x)}]
      set y2 [expr {min($die_y2, $y1 + $count_y * $step_y)}]
      set window [list $x1 $y1 $x2 $y2]
      set outer [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]]

      set held_nets {}
      dict for {name hbox} $held_box {
        if {![dict exists $extra $name] && [apply $overlaps $hbox $outer]} {
          lappend held_nets $name
        }
      }
      dict for {name rbox} $routed_box {
        if {[apply $overlaps $rbox $outer]} {
          lappend held_nets $name
        }
      }
      set route_nets [concat $nets [dict keys $extra]]
      set result $work/window_${count}_$attempt
      set guides [open $result.guide w]
      foreach name $route_nets {
        puts $guides "$name\n("
        foreach guide [[$block findNet $name] getGuides] {
          set rect [$guide getBox]
          puts $guides "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [[$guide getLayer] getName]"
        }
        puts $guides ")"
      }
      close $guides

      set params [open $result.tcl w]
      foreach {variable value} [list work $work lefs $lefs layers $layers splices $splices \
          route_nets $route_nets held_nets $held_nets kept_wires [dict keys $extra] window $window \
          grid_pattern_x [list $x1 $count_x $step_x] grid_pattern_y [list $y1 $count_y $step_y] \
          grid_first [list [lindex $grid_x 0] [lindex $grid_y 0]] \
          guide_file $result.guide end_iteration [expr {$attempt == 1 ? 10 : 64}] result $result] {
        puts $params [list set $variable $value]
      }
      puts $params [list source $work/route.tcl]
      close $params

      utl::info FLW 926 "eco route: window $count of [dict size $tiles], [llength $route_nets] nets, attempt $attempt"
      # A router that stops on a crash can hang in its signal handler (run
      # route-k9-r7), so a session that runs past 10 minutes, many times a
      # window's usual time, is stopped and fails the stage.
      set started [clock milliseconds]
      if {[catch {exec timeout -k 30 600 $openroad -no_init -no_splash -exit -threads $threads $result.tcl >& $result.log}]} {
        utl::error FLW 927 "eco route: the routing session failed or timed out, see $result.log"
      }
      utl::info FLW 934 [format "eco route: window %d session took %.1f s" $count [expr {([clock milliseconds] - $started) / 1000.0}]]
      set in [open $result.txt]
      set violations [string trim [read $in]]
      close $in
      if {$violations == 0} {
        break
      }
      if {$attempt == 2} {
        utl::error FLW 928 "eco route: $violations violations remain, see $result.drc"
      }
      set in [open $result.drc]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $in]] {
        if {[dict exists $held $name] && [dict exists $held_box $name] && ![dict exists $extra $name]
            && [lsearch -exact $nets $name] < 0} {
          dict set extra $name 1
          set box [apply $merge $box [dict get $held_box $name]]
        }
      }
      close $in
    }

    # The DEF that goes back holds the new vias and the routed nets only.
    # It is read with -floorplan_initialize, which replaces the wires of the
    # nets that it names, because -incremental reads no nets.
    set in [open $result.def]
    set out [open $result.splice.def w]
    set section ""
    while {[gets $in line] >= 0} {
      if {$section eq ""} {
        if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
          puts $out $line
        } elseif {[regexp {^VIAS } $line]} {
          set section vias
          set definition ""
          set vias {}
        } elseif {[regexp {^NETS } $line]} {
          set section nets
          puts $out $line
        }
      } elseif {$section eq "vias"} {
        # Vias that this block or an earlier window has are left out.
        if {[regexp {^END VIAS} $line]} {
          if {$vias ne ""} {
            puts $out "VIAS [llength $vias] ;"
            puts $out [join $vias "\n"]
            puts $out "END VIAS"
          }
          set section ""
          continue
        }
        append definition $line "\n"
        if {[regexp {;\s*$} $line]} {
          set via [lindex $definition 1]
          if {[$block findVia $via] == "NULL" && ![dict exists $new_vias $via]} {
            dict set new_vias $via 1
            lappend vias [string trimright $definition]
          }
          set definition ""
        }
      } else {
        puts $out $line
        if {[regexp {^END NETS} $line]} {
          set section ""
        }
      }
    }
    puts $out "END DESIGN"
    close $in
    close $out
    lappend splices $result.splice.def
    foreach name $route_nets {
      dict set routed_box $name $window
      if {[dict exists $extra $name]} {
        dict set released $name 1
        dict unset held_box $name
      }
    }
  }

  # SPLICE
  foreach splice $splices {
    read_def -floorplan_initialize $splice
  }

  # CHECK
  set unrouted {}
  dict for {name net} $changed {
    if {[$net getWire] == "NULL"} {
      lappend unrouted $name
    }
  }
  if {$unrouted ne ""} {
    utl::error FLW 929 "eco route: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
  }
  set moved {}
  dict for {name before} $held {
    if {[dict exists $released $name]} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    set data {}
    if {$wire != "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getData $i]
      }
    }
    if {$data ne $before} {
      lappend moved $name
    }
  }
  if {$moved ne ""} {
    utl::error FLW 930 "eco route: the wires of [llength $moved] other nets changed, first [lindex $moved 0]"
  }
  if {[dict size $released] > 0} {
    utl::warn FLW 931 "eco route: [dict size $released] other nets routed again to clear violations: [dict keys $released]"
  }
  utl::info FLW 932 "eco route: [dict size $changed] nets routed in $count windows,\
    [expr {[dict size $held] - [dict size $released]}] other nets unchanged"
}
