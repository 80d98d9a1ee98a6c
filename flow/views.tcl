source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the view is written from the signed-off constraints of mode func, after the tree
set ::clock_tree_built 1
read_sdc $::env(WQM_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The clock ports' driver belongs to the controller's tree, which times it itself, and
# write_timing_model would otherwise count it into every arc of the view.
set_drive 0 [get_ports {clk_ch pclk}]
set_clock_latency -source 0 [all_clocks]

# One corner is loaded per session. With both loaded, the fast view took the slow
# corner's clock-to-output and hid hold misses at the next level.
set corner $::env(WQM_VIEW_CORNER)
write_timing_model -scene $corner $::env(WQM_VIEWS)/wqm_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(WQM_VIEWS)/wqm.lef
  write_verilog $::env(WQM_VIEWS)/wqm.v
  write_verilog -include_pwr_gnd $::env(WQM_VIEWS)/wqm_power.v
}
