# clocks
create_clock -name clk_ch -period 12.5 [get_ports clk_ch]
set_clock_uncertainty -setup 0.375 [get_clocks clk_ch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ch]

create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the test clock mux passes pclk and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan shift is off, so the flip-flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which the slow and fast corners also use, so their
# arcs take 10% and their setup times 10% more. Their hold times are negative, where an early
# derate below 1 would count against hold but reads as easing the check, so hold takes its
# margin from the uncertainty below alone.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# The SRAM tables stop at 0.04 ns of input and clock slew, and the inputs are held to 0.08 ns
# at the slow corner (0.107 ns in the tables' 10 to 90% terms), so every SRAM clock pin takes
# 0.085 ns more setup and hold uncertainty for the edges beyond the tables.
set sram_clock_pins [get_pins {*.u_macro/clk0 *.u_macro/clk1}]
set_clock_uncertainty -setup [expr { 0.375 + 0.085 }] $sram_clock_pins
set_clock_uncertainty -hold [expr { 0.05 + 0.085 }] $sram_clock_pins

# design-wide slew limit; the SRAM inputs keep the tighter limit of their run-time views
set_max_transition 0.75 [current_design]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_ch_edge [at_mean_arrival clk_ch]
set pclk_edge [at_mean_arrival pclk]

# ADC, west edge
set_input_delay {*}$clk_ch_edge -max 6.25 [get_ports adc_sample*]
set_input_delay {*}$clk_ch_edge -min 0.0 [get_ports adc_sample*]

# write strategy, north edge
set_input_delay {*}$clk_ch_edge -max 4.4 [get_ports rec_*]
set_input_delay {*}$clk_ch_edge -min 0.0 [get_ports rec_*]
set_output_delay {*}$clk_ch_edge -max 5.6 [get_ports pause_*]
set_output_delay {*}$clk_ch_edge -min 0.0 [get_ports pause_*]

# APB, south edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 12.5 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 12.5 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# scan, south edge
# The scan ports carry chain data only in mode shift, which gives them their budgets. Here no
# budget applies, so they are bounded to one clk_ch period like the asynchronous ports.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_in*]
# the chains are held off by scan_en, so no hold applies from scan_in
set_false_path -hold -from [get_ports scan_in*]
# scan_out shows the last flip-flop of its chain and is bounded alike
set_max_delay 12.5 -ignore_clock_latency -to [get_ports scan_out*]

# Each reset asserts asynchronously and is released through its own two-stage synchronizer,
# so the port path is bounded to one clk_ch period instead of a budget.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_ch_n presetn}]
# the reset synchronizers take the release a cycle late if it misses an edge, so no hold applies
set_false_path -hold -from [get_ports {rst_ch_n presetn}]

# clock-domain crossings
# The APB bridge passes a level request and acknowledge through two-stage synchronizers, and
# the address, data and reset levels beside them are stable two cycles before they are used.
# One clk_ch period bounds each crossing, well inside that.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_ch]
# a synchronized crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ch]
# the acknowledge, read data and reset levels back to pclk are bounded alike
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks pclk]
# as above, no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks pclk]
