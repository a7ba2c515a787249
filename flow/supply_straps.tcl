read_db $::env(RESULTS_DIR)/5_route_unfixed.odb
set block [ord::get_db_block]

# M8 AND M9 STRAPS
# The floorplan's 1.6 um M8 and M9 straps left the westmost weight macros at
# 3.2% (VDD) and 4.2% (VSS) static drop, with the VSS bumps 45 um away. No
# signal runs on M8 or M9, so the routed database gets them widened about
# their centres, to 3.2 um with 0.4 um between the VDD and VSS straps of a pair.
set strap_width [expr {round(3.2 * [$block getDbUnitsPerMicron])}]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {[$box getDX] > [$box getDY]} {
        set centre [expr {($y0 + $y1) / 2}]
        set y0 [expr {$centre - $strap_width / 2}]
        set y1 [expr {$centre + $strap_width / 2}]
      } else {
        set centre [expr {($x0 + $x1) / 2}]
        set x0 [expr {$centre - $strap_width / 2}]
        set x1 [expr {$centre + $strap_width / 2}]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      incr widened
    }
  }
}
puts "supply_straps: $widened straps widened"

write_db $::env(RESULTS_DIR)/5_route.odb
