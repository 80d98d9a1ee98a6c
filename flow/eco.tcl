source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A round on the routed database with sign-off's own parasitics of it. Mode shift is the one
# that misses: its pclk logic, clocked through the test clock mux, came 1.6 ns after the
# clk_ch logic, and the diode-laden nets miss the slew limit in every mode.
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(WQM_ECO_SPEF)/ss_100C_1v60.spef
read_spef -corner fast $::env(WQM_ECO_SPEF)/ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc $::env(WQM_CONSTRAINTS)/wqm_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(WQM_FLOW)/tie_padding.tcl
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(WQM_FLOW)/clock_repair.tcl
source $::env(WQM_FLOW)/eco_common.tcl
set before [::wqm_snapshot]
remove_fillers
global_route -start_incremental

# clock leaves and the test clock mux's feed, should the tree have left either
::wqm_split_slow_leaves wqm_eco
set touched [::wqm_move_mux_feed 0.1]

# clock gates, clk_ch registers and SRAM clock pins, measured on the routed wires: the gates
# first, since each moves its whole branch, and the SRAM pins last, since their targets
# follow the registers that they talk to
source $::env(WQM_FLOW)/clock_trim.tcl
lappend touched {*}[::wqm_trim_gates clk_ch $::wqm_trim_gate]
lappend touched {*}[::wqm_trim_ports clk_ch {^(adc_sample|rec_|pause_)}]
lappend touched {*}[::wqm_trim_spread clk_ch]
lappend touched {*}[::wqm_trim_srams]
lappend touched {*}[::wqm_repeat_sram_feeds $::wqm_feed_reach]

# data slew and capacitance, from the SPEF
::wqm_fix_slew 1
::wqm_fix_slew 2

# hold, with a margin for the full reroute below, which moved hold by up to 0.12 ns in the
# round that first rerouted the block
repair_timing -hold -hold_margin 0.15 -match_cell_footprint -verbose
::wqm_fix_slew 3
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

::wqm_finish $before $touched
