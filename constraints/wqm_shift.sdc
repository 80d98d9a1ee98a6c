# clocks
# The test clock mux puts the pclk logic on clk_ch, so clk_ch is the only clock of this mode.
create_clock -name clk_ch -period 50.0 [get_ports clk_ch]
set_clock_uncertainty -setup 0.375 [get_clocks clk_ch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ch]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan mode: the test clock mux passes clk_ch and the reset ports reach the flip-flops directly
set_case_analysis 1 [get_ports scan_mode]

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

# The tester drives every input and strobes every output on the clk_ch grid, scan_en and
# the resets included, so shift and capture are both timed.
set inputs [get_ports -filter "direction == input" {adc_* rec_* apb_* scan_en scan_in* rst_ch_n presetn}]
set_input_delay {*}$clk_ch_edge -max 20.0 $inputs
set_input_delay {*}$clk_ch_edge -min 0.0 $inputs
set outputs [all_outputs]
set_output_delay {*}$clk_ch_edge -max 20.0 $outputs
set_output_delay {*}$clk_ch_edge -min 0.0 $outputs
