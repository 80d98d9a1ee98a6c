# latencies of the built tree, before the port budgets are set from them
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(WQM_FLOW)/clock_repair.tcl

proc ::wqm_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a point beside a pin, outside the macro that holds it
proc ::wqm_beside { inst x y } {
  set edge [$inst getBBox]
  set margin [expr { 4 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { ![[$inst getMaster] isBlock] } {
    return [list $x $y]
  } elseif { $y - [$edge yMin] < $margin } {
    return [list $x [expr { [$edge yMin] - $margin }]]
  } elseif { [$edge yMax] - $y < $margin } {
    return [list $x [expr { [$edge yMax] + $margin / 2 }]]
  } elseif { $x - [$edge xMin] < $margin } {
    return [list [expr { [$edge xMin] - $margin }] $y]
  }
  return [list [expr { [$edge xMax] + $margin / 2 }] $y]
}

# ungated nets of the clk_ch tree, with the arrival at each driver
set root [[$block findBTerm clk_ch] getNet]
set tree {}
set queue [list $root]
while { $queue ne {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set out [[$inst findITerm X] getNet]
    # the tree builder's dummy loads drive nothing
    if { $out eq "NULL" } {
      continue
    }
    lappend tree [list $out {*}[::wqm_center $inst] [::wqm_arrival $inst X]]
    lappend queue $out
  }
}

# flip-flop latencies by clock
set clk_ch_flops {}
set clk_ch_sum 0.0
set pclk_sum 0.0
set pclk_count 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set arrival [::wqm_arrival $inst CLK]
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_property $clock name]
  }
  if { "pclk" in $clocks } {
    set pclk_sum [expr { $pclk_sum + $arrival }]
    incr pclk_count
  } else {
    lappend clk_ch_flops [list {*}[::wqm_center $inst] $arrival]
    set clk_ch_sum [expr { $clk_ch_sum + $arrival }]
  }
}
set clk_ch_mean [expr { $clk_ch_sum / [llength $clk_ch_flops] }]
set mux [$block findInst u_pclk_mux.u_cell]
set pclk_branch [expr { $pclk_sum / $pclk_count - [::wqm_arrival $mux A0] }]
utl::info FLW 932 [format "clk_ch flip-flops at %.3f ns mean, pclk branch behind the mux %.3f ns" \
  $clk_ch_mean $pclk_branch]

# held-back clock pins
# Each pin gets a clock buffer beside it, fed from the tree net whose arrival best matches
# its target, with 1 ns per mm of distance counted against a far net, since a long wire
# slows every other sink of that net. The target of an
# SRAM pin is the mean arrival at the flip-flops within 250 um, so that it is clocked with
# the logic that it talks to, and that of the test clock mux is the flip-flop mean less the
# pclk branch, so that the pclk logic shifts with the rest in mode shift.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set buffer_delay 0.4
set ::wqm_join_um 150.0
set index 0
set joined {}
foreach held $::wqm_detached {
  lassign $held inst_name pin
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $inst eq $mux } {
    set target [expr { $clk_ch_mean - $pclk_branch }]
  } else {
    set sum 0.0
    set count 0
    foreach flop $clk_ch_flops {
      lassign $flop fx fy arrival
      if { abs($fx - $x) + abs($fy - $y) < 250 * $dbu } {
        set sum [expr { $sum + $arrival }]
        incr count
      }
    }
    set target [expr { $count >= 8 ? $sum / $count : $clk_ch_mean }]
  }

  # A tree net far from the pin would carry the long wire to it on every one of its own
  # sinks, so only nets driven within ::wqm_join_um are taken, or the nearest few.
  set nearby {}
  foreach candidate $tree {
    lassign $candidate net nx ny arrival
    lappend nearby [list {*}$candidate [expr { (abs($nx - $x) + abs($ny - $y)) / double($dbu) }]]
  }
  set nearby [lsort -real -index 4 $nearby]
  set count [expr { max(4, [lsearch -real -index 4 -bisect $nearby $::wqm_join_um] + 1) }]
  set best NULL
  set best_cost 1e9
  foreach candidate [lrange $nearby 0 [expr { $count - 1 }]] {
    lassign $candidate net nx ny arrival distance
    set cost [expr { abs($arrival + $buffer_delay - $target) + 1e-3 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $net
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_join_$index"]
  set net [odb::dbNet_create $block "clknet_join_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lassign [::wqm_beside $inst $x $y] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend joined [list $inst_name $pin $target]
  utl::info FLW 933 [format "%s/%s fed from %s, target %.3f ns" $inst_name $pin [$best getName] $target]
  incr index
}

# SRAM input buffers
# The SRAM inputs carry 0.06 um2 of gate area, so a long route into one broke the antenna
# ratio and the repair stacked up to 66 diodes on a net, which then missed the slew limit by
# 1.3 ns. Each input gets a buf_4 beside its pin, so that the long route ends at 0.25 um2 of
# gate and only a few microns of wire reach the SRAM.
estimate_parasitics -placement
set sram_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $pin in {clk0 clk1} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    lassign [::wqm_beside $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]] bx by
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$iterm getNet] getName] \
      -load_pins [get_pins [$inst getName]/$pin] \
      -location [list [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }]] \
      -buffer_name sram_input_buffer
    incr sram_buffers
  }
}
utl::info FLW 936 "$sram_buffers SRAM inputs buffered beside their pins"

global_connect
detailed_placement
estimate_parasitics -placement

# registers on the clk_ch ports
# Sign-off holds them within 0.5 ns of their mean arrival. The ADC registers sit on the
# front end's gated branch, about 0.5 ns ahead of the rest, so each register more than
# 0.2 ns early gets a clock buffer ahead of its pin, shared with the early ones on its net.
proc ::wqm_is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(adc_sample|rec_|pause_)} [$bterm getName]] } {
    continue
  }
  set input [expr { [$bterm getIoType] eq "INPUT" }]
  set queue [list [$bterm getNet]]
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      # inputs fan out to their loads, outputs go back to their driver
      if { [$iterm isOutputSignal] == $input } {
        continue
      }
      set inst [$iterm getInst]
      if { [::wqm_is_buffer $inst] } {
        lappend queue [[$inst findITerm [expr { $input ? "X" : "A" }]] getNet]
      } elseif { [$inst findITerm CLK] ne "NULL" } {
        lappend port_registers $inst
      }
    }
  }
}
# sorted by name, since the order of odb handles changes from run to run
set names {}
foreach inst $port_registers {
  lappend names [$inst getName]
}
set port_registers {}
foreach name [lsort -unique $names] {
  lappend port_registers [$block findInst $name]
}
foreach round {1 2 3 4} {
  set sum 0.0
  foreach inst $port_registers {
    set sum [expr { $sum + [::wqm_arrival $inst CLK] }]
  }
  set mean [expr { $sum / [llength $port_registers] }]
  set early [dict create]
  foreach inst $port_registers {
    if { [::wqm_arrival $inst CLK] < $mean - 0.2 } {
      dict lappend early [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    }
  }
  utl::info FLW 935 [format "%d port registers at %.3f ns mean, %d more than 0.2 ns early" \
    [llength $port_registers] $mean [llength [concat {*}[dict values $early]]]]
  if { [dict size $early] == 0 } {
    break
  }
  # The early registers of a net can lie far apart (the ADC sample registers of both
  # lanes), so each cluster of them within ::wqm_cluster_um gets its own buffer.
  dict for {net pins} $early {
    set iterms {}
    foreach pin $pins {
      lappend iterms [$block findITerm $pin]
    }
    foreach cluster [::wqm_clusters $iterms [expr { $::wqm_cluster_um * $dbu }]] {
      lassign $cluster centre members
      set loads {}
      foreach iterm $members {
        lappend loads [get_pins "[[$iterm getInst] getName]/CLK"]
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net $net -load_pins $loads \
        -location [list [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }]] \
        -buffer_name clkbuf_port_$round
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# leaves that the tree builder left long, at the bar that the ECO holds them to
::wqm_split_slow_leaves clkbuf_slow
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival of the finished tree, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(WQM_FLOW_SDC)
estimate_parasitics -placement

foreach item $joined {
  lassign $item inst_name pin target
  utl::info FLW 934 [format "%s/%s clocked at %.3f ns for %.3f" $inst_name $pin \
    [::wqm_arrival [$block findInst $inst_name] $pin] $target]
}

# long wires
# The antenna repair after global routing hung up to 41 diodes on single nets of about a
# millimetre into one flip-flop input, whose side area the 0.13 um2 gate cannot carry, and the
# diodes then broke the slew limit. Buffers every 600 um keep each stretch to a gate short.
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# timing repair at both corners, hold with its margin
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
