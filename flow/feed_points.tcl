read_db $::env(WQM_FEED_ODB)

# The controller's grid feeds the block at the ends of its met5 straps on the east and west
# die edges. Each end gives one point, half a strap width in from the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "met5" } {
        continue
      }
      set half [expr { [$box getDY] / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$box xMin] == [$die xMin] } {
        lappend points [list [expr { [$box xMin] + $half }] $y]
      }
      if { [$box xMax] == [$die xMax] } {
        lappend points [list [expr { [$box xMax] - $half }] $y]
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 940 "$name has no met5 strap that reaches the east or west die edge"
  }
  set entries {}
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    lappend entries [format {["met5", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "sources.$name = \[\n  [join $entries ",\n  "],\n\]"
  utl::info FLW 941 "$name: [llength $points] feed points"
}
