source $::env(WQM_CONSTRAINTS)/wqm_func.sdc

# The flow leaves scan_en free and times the scan inputs on clk_ch, at the share of the period
# that mode shift gives them, so that repair also sees the shift paths and their hold.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}$clk_ch_edge -max 5.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_ch_edge -min 0.0 [get_ports {scan_en scan_in*}]

# scan_en is held 0 in mode func, and in mode shift the pclk registers run on clk_ch behind
# the test clock mux, so no mode has a path from scan_en to a register clocked by pclk. Here
# it would count as a crossing bound measured from the clk_ch tree's latency. The real shift
# paths into those registers are timed and hold-repaired with the shift SDC after the tree.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
