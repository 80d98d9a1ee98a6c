source $::env(WQM_PLAN)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM rows
# Each plan entry names its instances by pattern and master. The matches of one pattern
# take that pattern's slots from west to east in name order.
set slots [dict create]
foreach entry $wqm_plan(macros) {
  lassign $entry pattern master orient x y
  dict lappend slots "$pattern $master" [list $orient $x $y]
}
dict for {key positions} $slots {
  lassign $key pattern master
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] != [llength $positions] } {
    utl::error FLW 901 "$pattern matches [llength $found] instances of $master, the plan has [llength $positions]"
  }
  foreach match [lsort -dictionary -index 0 $found] position $positions {
    lassign $position orient x y
    set inst [lindex $match 1]
    $inst setOrient $orient
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] $orient at $x $y"
  }
}

# Soft blockages keep the global placer's logic out of the channels between SRAMs, whose
# mouths otherwise overflow in global routing. Repair buffers may still go there.
foreach box $wqm_plan(channels) {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  $blockage setSoft
}
