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
source $::env(WQM_FLOW)/clock_trim.tcl

# repair_antennas names a new diode ANTENNA_ and the count of those before it, and stops with
# a segmentation fault where that name is taken, so the last one takes a removed one's name
proc ::wqm_remove_diode { diode } {
  set name [$diode getName]
  odb::dbInst_destroy $diode
  set last NULL
  set top -1
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $top } {
      set top $number
      set last $inst
    }
  }
  if { $last ne "NULL" && [regexp {^ANTENNA_([0-9]+)$} $name -> number] && $number < $top } {
    $last rename $name
  }
}

# A buffer left without loads goes, with the antenna diodes on its output, and so on up
# its chain; it returns the first net upward that keeps a load.
proc ::wqm_remove_unloaded { net } {
  while { $net ne "NULL" } {
    set loads {}
    foreach iterm [::wqm_sinks $net] {
      if { ![string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads $iterm
      }
    }
    set driver [::wqm_driver $net]
    if { $loads ne {} || $driver eq "NULL" \
        || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    foreach iterm [::wqm_sinks $net] {
      ::wqm_remove_diode [$iterm getInst]
    }
    utl::info FLW 997 "[$buffer getName] removed, no loads left on [$net getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
  return NULL
}
set ::wqm_slew_prefix wqm_eco2_slew
set before [::wqm_snapshot]
remove_fillers
global_route -start_incremental

# count paths on detoured repeater chains
# Repair put repeaters along the global route of some count logic nets, which went round the
# SRAM row, and they stayed there once the loads had moved: in run full-1.1g three capture
# registers of the lead table reached their first gate, 0.43 mm away, over 3.6 mm of buf_16
# repeaters, and missed setup at ss by up to 0.34 ns. On every path within the margin below
# of failing, a gate that such a chain feeds is fed again from the chain's driver over buf_8
# repeaters on the straight line, and repeaters left without loads go.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set detour_slack 0.2
set detoured [dict create]
set touched {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 10 \
    -slack_max $detour_slack] {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  if { [$start is_top_level_port] } {
    continue
  }
  set source [sta::sta_to_db_inst [$start instance]]
  set chain {}
  set load ""
  for { set i 1 } { $i < [llength $points] } { incr i 2 } {
    set pin [get_property [lindex $points $i] pin]
    if { [$pin is_top_level_port] } {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] } {
      set load $pin
      break
    }
    lappend chain $inst
  }
  if { $load eq "" || [llength $chain] < 2 || [dict exists $detoured [get_full_name $load]] } {
    continue
  }
  set load_inst [sta::sta_to_db_inst [$load instance]]
  lassign [::wqm_center $source] sx sy
  lassign [::wqm_center $load_inst] lx ly
  set direct [expr { abs($lx - $sx) + abs($ly - $sy) }]
  set length 0
  set px $sx
  set py $sy
  foreach inst [concat $chain [list $load_inst]] {
    lassign [::wqm_center $inst] x y
    set length [expr { $length + abs($x - $px) + abs($y - $py) }]
    set px $x
    set py $y
  }
  if { $length <= 2 * $direct + 500 * $dbu } {
    continue
  }
  dict set detoured [get_full_name $load] 1

  set iterm [$load_inst findITerm [get_property $load lib_pin_name]]
  set old [$iterm getNet]
  set feed [[$source findITerm [get_property $start lib_pin_name]] getNet]
  $iterm disconnect
  $iterm connect $feed
  set stages [expr { max(1, int(ceil($direct / (400.0 * $dbu)))) }]
  set sink [get_pins [get_full_name $load]]
  for { set k $stages } { $k >= 1 } { incr k -1 } {
    set f [expr { ($k - 0.5) / $stages }]
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$feed getName] \
      -load_pins $sink -location [list [expr { ($sx + $f * ($lx - $sx)) / $dbu }] [expr { ($sy + $f * ($ly - $sy)) / $dbu }]] \
      -buffer_name wqm_eco2_detour -net_name wqm_eco2_detour_net]]
    set sink [get_pins "[$repeater getName]/A"]
  }
  utl::info FLW 998 [format "%s: %.0f um over %d repeaters for %.0f um, fed again over %d (slack %.3f ns)" \
    [get_full_name $load] [expr { $length / double($dbu) }] [llength $chain] [expr { $direct / double($dbu) }] \
    $stages [get_property $path_end slack]]
  set kept [::wqm_remove_unloaded $old]
  if { $kept ne "NULL" } {
    lappend touched $kept
  }
}
utl::info FLW 999 "[dict size $detoured] loads taken off detoured repeater chains"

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
set ::wqm_trim_sram 0.35
set ::wqm_trim_port 0.3
lappend touched {*}[::wqm_trim_ports clk_ch {^(adc_sample|rec_|pause_)}]

# Late port registers that neither their leaf nor the net above can serve, such as the delay
# line's recorded-bit registers on a port feed from 0.95 mm away in run full-1.1g (0.54 ns
# after the mean at ss), move to the clock leaf within 100 um whose arrival brings them
# nearest the mean, where its pins then meet the clock pin slew bar.
set mean [::wqm_clock_mean clk_ch]
set tree [::wqm_tree_nets]
foreach inst [::wqm_port_registers {^(adc_sample|rec_|pause_)}] {
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  set arrival_now [::wqm_arrival $inst CLK]
  if { $arrival_now <= $mean + $::wqm_trim_port } {
    continue
  }
  lassign [::wqm_center $inst] x y
  set best $net
  set best_error [expr { abs($arrival_now - $mean) }]
  foreach candidate $tree {
    lassign $candidate leaf nx ny arrival
    if { $leaf eq $net || abs($nx - $x) + abs($ny - $y) > 100 * $dbu \
        || [::wqm_register_sinks $leaf] eq {} || abs($arrival - $mean) >= $best_error } {
      continue
    }
    $clk disconnect
    $clk connect $leaf
    ::wqm_trim_update
    set error [expr { abs([::wqm_arrival $inst CLK] - $mean) }]
    if { $error < $best_error && [::wqm_worst_clock_slew $leaf] <= $::wqm_clock_bar } {
      set best $leaf
      set best_error $error
    }
    $clk disconnect
    $clk connect $net
  }
  if { $best ne $net } {
    $clk disconnect
    $clk connect $best
    ::wqm_trim_update
    utl::info FLW 951 [format "clk_ch port registers: %s late, moved from %s to %s, from %.3f to %.3f ns against %.3f" \
      [$inst getName] [$net getName] [$best getName] $arrival_now [::wqm_arrival $inst CLK] $mean]
    lappend touched $best
    set kept [::wqm_remove_unloaded $net]
    if { $kept ne "NULL" } {
      lappend touched $kept
    }
  }
}


lappend touched {*}[::wqm_trim_ports pclk {^apb_}]
lappend touched {*}[::wqm_trim_srams]

# write clock of SRAMs that still miss setup
# clk0 launches no data that is used, so an SRAM whose write inputs come within the margin
# below of failing setup takes its write clock later, by a clock buffer or delay cell ahead of
# its pin buffer. clk0 stays within 0.55 ns of the mean of the registers that write it (the
# plan's window ends at 0.6 ns), and hold on those inputs keeps 0.15 ns.
set skew_margin 0.1
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^(din0|addr0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set setup 1e9
  set hold 1e9
  foreach pin $inputs {
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
  }
  if { $setup >= $skew_margin } {
    continue
  }
  set now [::wqm_arrival $inst clk0]
  set room [expr { [::wqm_sram_target $inst clk0 $mean] - 0.2 + 0.55 - $now }]
  set want [expr { min($skew_margin - $setup, $room) }]
  set pin_buffer [[::wqm_driver [[$inst findITerm clk0] getNet]] getInst]
  if { $want < 0.03 || ![string match clkbuf_sram_pin* [$pin_buffer getName]] } {
    utl::info FLW 952 [format "%s/clk0: setup %.3f ns, %.3f ns of room; not moved" [$inst getName] $setup $room]
    continue
  }
  set feed [[$pin_buffer findITerm A] getNet]
  set delay [::wqm_trim_buffer $feed [get_pins "[$pin_buffer getName]/A"] [::wqm_center $pin_buffer]]
  set best ""
  set best_error 1e9
  foreach master {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
      sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
      sky130_fd_sc_hd__clkdlybuf4s50_1} {
    $delay swapMaster [[ord::get_db] findMaster $master]
    ::wqm_trim_update
    set added [expr { [::wqm_arrival $inst clk0] - $now }]
    set held 1e9
    foreach pin $inputs {
      set held [expr { min($held, [get_property $pin slack_min]) }]
    }
    if { $added <= $room && $held >= 0.15 && abs($added - $want) < $best_error } {
      set best $master
      set best_error [expr { abs($added - $want) }]
    }
  }
  if { $best eq "" } {
    [$pin_buffer findITerm A] disconnect
    [$pin_buffer findITerm A] connect $feed
    set out [[$delay findITerm X] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $out
    ::wqm_trim_update
    utl::info FLW 952 [format "%s/clk0: setup %.3f ns, hold %.3f ns; no delay fits" [$inst getName] $setup $hold]
    continue
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  ::wqm_trim_update
  lappend touched $feed
  utl::info FLW 953 [format "%s/clk0: setup %.3f ns, %s ahead of %s, clk0 from %.3f to %.3f ns" [$inst getName] \
    $setup $best [$pin_buffer getName] $now [::wqm_arrival $inst clk0]]
}


lappend touched {*}[::wqm_repeat_sram_feeds $::wqm_feed_reach]

# A feed that routing took the long way round gives its pin buffer a slow input even within
# the reach: in run full-1.1g the 484 um feed of the clk1 buffer of trail_b0_k1 read 0.62 ns
# there and 0.083 ns at the SRAM pin, over the 0.08 ns bound. Such a feed gets a clkbuf_16
# halfway.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf_sram_pin* [$inst getName]] } {
    continue
  }
  set input [$inst findITerm A]
  set slew [::wqm_pin_slew $input]
  if { $slew <= 0.35 } {
    continue
  }
  set driver [::wqm_driver [$input getNet]]
  lassign [::wqm_iterm_xy $driver] dx dy
  lassign [::wqm_iterm_xy $input] x y
  set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -net [[$input getNet] getName] -load_pins [get_pins "[$inst getName]/A"] \
    -location [list [expr { ($dx + $x) / 2.0 / $dbu }] [expr { ($dy + $y) / 2.0 / $dbu }]] \
    -buffer_name clkbuf_sram_feed -net_name clkbuf_sram_feed_net]]
  [[$repeater findITerm X] getNet] setSigType CLOCK
  lappend touched [[$repeater findITerm A] getNet] [[$repeater findITerm X] getNet]
  utl::info FLW 954 [format "%s/A at %.3f ns of slew, clkbuf_16 halfway along its feed" [$inst getName] $slew]
}

# Sizing up a driver shortens its paths, so hold is repaired again with a small margin.
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
::wqm_hold_buffers_to_loads $before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

::wqm_finish $before $touched
