source $::env(WQM_PLAN)/floorplan.tcl

# pins by edge
# Each group takes the stretch of its edge that the plan gives, over the openings between
# SRAMs where its logic lies behind a macro row.
set bterms [[ord::get_db_block] getBTerms]
foreach group $wqm_plan(pins) {
  lassign $group edge patterns low high
  set names {}
  foreach bterm $bterms {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { $names eq {} } {
    utl::error FLW 902 "no port matches $patterns"
  }
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names
}
