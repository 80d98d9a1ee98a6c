source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A second round, on the first round's layout with sign-off's parasitics of it. That
# layout's slew misses (35 pins, up to 0.98 ns at ss) are all on nets of hold buffers that
# the first round added after its last slew pass, so the SPEF it worked from had no wires
# for them. The same slew pass runs here on the extracted wires.
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(WQM_ECO_SPEF)/ss_100C_1v60.spef
read_spef -corner fast $::env(WQM_ECO_SPEF)/ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc $::env(WQM_CONSTRAINTS)/wqm_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(WQM_FLOW)/tie_padding.tcl
report_worst_slack -max
report_worst_slack -min

source $::env(WQM_FLOW)/clock_repair.tcl
source $::env(WQM_FLOW)/eco_common.tcl
set ::wqm_slew_prefix wqm_eco2_slew
set before [::wqm_snapshot]
remove_fillers
global_route -start_incremental

# data slew and capacitance
::wqm_fix_slew 1
::wqm_fix_slew 2

# capacitance on SRAM outputs
# The slew pass leaves a macro driver alone while its slew is low, and closure-1 then missed
# the 27.56 fF limit of dout1[0] of one SRAM by 0.37 fF after the reroute. Each macro output
# over 90% of that limit drives a buf_8 placed 20 um from the pin toward its loads.
set_max_capacitance 0.0248 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set_max_capacitance 1.0 [current_design]
set macro_buffers 0
foreach line [split $text "\n"] {
  if { ![regexp {^(\S+)\s+[-\d.e]+\s+[-\d.e]+\s+-[\d.e]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [::wqm_driver $net]
  if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set box [$driver getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set pins {}
  set sx 0
  set sy 0
  foreach iterm [::wqm_sinks $net] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [::wqm_iterm_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $pins]
  set length [expr { max(1.0, hypot($sx / $n - $dx, $sy / $n - $dy)) }]
  set step [expr { min(1.0, 20000.0 / $length) }]
  set bx [expr { ($dx + $step * ($sx / $n - $dx)) / 1000.0 }]
  set by [expr { ($dy + $step * ($sy / $n - $dy)) / 1000.0 }]
  incr macro_buffers
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $bx $by] -buffer_name wqm_eco2_macro_$macro_buffers -net_name wqm_eco2_macro_net_$macro_buffers
  utl::info FLW 973 [format "%s over its capacitance limit: buf_8 at (%.1f, %.1f)" $name $bx $by]
}

# SRAM clock pins and port registers
# The first round trimmed the clock on the tree stage's routed wires and repaired hold in mode
# shift after it. This round repairs hold in mode func only, so it moves no more than sign-off's
# windows need: the port registers of both clocks more than 0.3 ns from the mean of all
# registers of their clock, and SRAM pins more than 0.35 ns from their targets.
source $::env(WQM_FLOW)/clock_trim.tcl
set ::wqm_trim_sram 0.35
set ::wqm_trim_port 0.3
set touched [::wqm_trim_ports clk_ch {^(adc_sample|rec_|pause_)}]
lappend touched {*}[::wqm_trim_ports pclk {^apb_}]
lappend touched {*}[::wqm_trim_srams]
lappend touched {*}[::wqm_repeat_sram_feeds $::wqm_feed_reach]

# Sizing up a driver shortens its paths, so hold is repaired again with a small margin.
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
::wqm_hold_buffers_to_loads $before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

::wqm_finish $before $touched
