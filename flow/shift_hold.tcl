source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The flow times mode func with scan_en free. In mode shift the pclk logic runs on clk_ch
# behind the test clock mux and the reset ports reach the flip-flops directly, so its hold
# paths exist in no other mode and are repaired here, in a session with that mode's SDC.
read_db $::env(RESULTS_DIR)/$::env(WQM_SHIFT_IN)
set ::clock_tree_built 1
read_sdc $::env(WQM_CONSTRAINTS)/wqm_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(WQM_FLOW)/tie_padding.tcl

source $::env(WQM_FLOW)/clock_repair.tcl
estimate_parasitics -placement

# test clock mux feed
# The join after the tree chose the feed from arrivals in mode func. Measured here in mode
# shift, it moves to the tree net within 600 um of the mux that brings the pclk flip-flops
# nearest the clk_ch mean, until they lie within 50 ps of it or no nearer net is left.
foreach attempt {1 2 3} {
  if { [::wqm_move_mux_feed 0.05] eq {} } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/$::env(WQM_SHIFT_OUT)
