# latencies of the built tree, before the port budgets are set from them
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(WQM_FLOW)/clock_repair.tcl
source $::env(WQM_FLOW)/clock_trim.tcl

# long clock wires, before the balance below measures the branches
::wqm_repeat_long_clock_wires 700 clkbuf_reach
estimate_parasitics -placement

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

proc ::wqm_clk_ch_mean { } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if { $clocks ne {} && [get_property [lindex $clocks 0] name] eq "clk_ch" } {
        set sum [expr { $sum + [::wqm_arrival $inst CLK] }]
        incr count
      }
    }
  }
  set ::wqm_clk_ch_count $count
  return [expr { $sum / $count }]
}

# balance of the ungated registers
# The builder's balancer pads the register tree to its latest gated branch, which leaves the
# ungated registers about 0.4 ns after the gated mean. Delay buffers ahead of the register
# tree's root come out, the last first, while the ungated mean lies more than half a
# buffer's delay after the gated one.
proc ::wqm_flops_below { net } {
  set found {}
  set queue [list $net]
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      } elseif { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
        lappend found $inst
      } elseif { [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
set regs_root [$block findInst clkbuf_regs_0_clk_ch]
set trimmed 0
while { $regs_root ne "NULL" } {
  set ungated [::wqm_flops_below [[$regs_root findITerm X] getNet]]
  set ungated_mean [::wqm_mean_arrival $ungated]
  set all_mean [::wqm_clk_ch_mean]
  set count [llength $ungated]
  set total [expr { $all_mean * $::wqm_clk_ch_count }]
  set gated_mean [expr { ($total - $ungated_mean * $count) / ($::wqm_clk_ch_count - $count) }]
  set feed [::wqm_driver [[$regs_root findITerm A] getNet]]
  set buffer [$feed getInst]
  if { ![string match delaybuf_* [$buffer getName]] } {
    break
  }
  set delay [expr { [::wqm_arrival $buffer X] - [::wqm_arrival $buffer A] }]
  utl::info FLW 945 [format "ungated registers at %.3f ns, gated at %.3f, %s takes %.3f" $ungated_mean $gated_mean \
    [$buffer getName] $delay]
  if { $ungated_mean - $gated_mean < $delay / 2 } {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { $iterm ne $feed } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  incr trimmed
}
utl::info FLW 946 "$trimmed delay buffers taken from ahead of the register tree"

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
# The registers behind held-back gates have no clock yet and are left out.
set clk_ch_sum 0.0
set clk_ch_count 0
set pclk_sum 0.0
set pclk_count 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_property $clock name]
  }
  if { $clocks eq {} } {
    continue
  } elseif { "pclk" in $clocks } {
    set pclk_sum [expr { $pclk_sum + [::wqm_arrival $inst CLK] }]
    incr pclk_count
  } else {
    set clk_ch_sum [expr { $clk_ch_sum + [::wqm_arrival $inst CLK] }]
    incr clk_ch_count
  }
}
set clk_ch_mean [expr { $clk_ch_sum / $clk_ch_count }]
set mux [$block findInst u_pclk_mux.u_cell]
set pclk_branch [expr { $pclk_sum / $pclk_count - [::wqm_arrival $mux A0] }]
utl::info FLW 932 [format "clk_ch flip-flops at %.3f ns mean, pclk branch behind the mux %.3f ns" \
  $clk_ch_mean $pclk_branch]

# held-back clock pins
# Each pin gets a clkbuf_4 beside it, fed from the tree net whose arrival best matches its
# target, with 1 ns per mm of distance counted against a far net, since a long wire slows
# every other sink of that net. Only nets driven within the given radius are taken, or the
# nearest four.
set buffer_delay 0.4
set join_index 0

proc ::wqm_best_net { tree x y target delay radius } {
  set nearby {}
  foreach candidate $tree {
    lassign $candidate net nx ny arrival
    lappend nearby [list {*}$candidate [expr { (abs($nx - $x) + abs($ny - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
  }
  set nearby [lsort -real -index 4 $nearby]
  set count [expr { max(4, [lsearch -real -index 4 -bisect $nearby $radius] + 1) }]
  set best NULL
  set best_cost 1e9
  foreach candidate [lrange $nearby 0 [expr { $count - 1 }]] {
    lassign $candidate net nx ny arrival distance
    set cost [expr { abs($arrival + $delay - $target) + 1e-3 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

proc ::wqm_join { inst_name pin net index } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] "clkbuf_join_$index"]
  set out [odb::dbNet_create $block "clknet_join_$index"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $iterm connect $out
  lassign [::wqm_beside $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A join buffer moves beside the driver of the tree net that feeds it, so an SRAM clock pin
# is driven by a clkbuf_16 beside it instead, which keeps its slew near the SRAM's tables
# (0.08 ns at ss) wherever the join above it stands.
proc ::wqm_sram_pin_buffer { inst pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  lassign [::wqm_beside $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]] bx by
  set location [list [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -net [[$iterm getNet] getName] -load_pins [get_pins [$inst getName]/$pin] -location $location \
    -buffer_name clkbuf_sram_pin -net_name clknet_sram_pin]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  return $buffer
}

# deep gates
# A first guess of 1.2 ns for the branch below the gate places it, then each round measures
# the branch and moves the join buffer's input to the net that puts the registers at the mean.
# Where no net within 400 um comes early enough for a gate of port registers, as for the pause
# gate near the top edge, the join moves beside an earlier net's driver and its feed gets
# repeaters.
set deep_guess 1.2
set joins [dict create]
set far_joins [dict create]
set port_gates [dict create]
set ::wqm_trim_estimate 1
set port_names {}
foreach inst [::wqm_port_registers {^(adc_sample|rec_|pause_)}] {
  lappend port_names [$inst getName]
}
foreach gate_name $::wqm_deep_gates {
  set ports 0
  foreach inst [::wqm_behind [$block findInst $gate_name]] {
    if { [$inst getName] in $port_names } {
      set ports 1
    }
  }
  dict set port_gates $gate_name $ports
}
foreach gate_name $::wqm_deep_gates {
  set gate [$block findInst $gate_name]
  lassign [::wqm_center $gate] x y
  set net [::wqm_best_net $tree $x $y [expr { $clk_ch_mean - $deep_guess }] $buffer_delay 400]
  dict set joins $gate_name [::wqm_join $gate_name CLK $net $join_index]
  incr join_index
}
detailed_placement
estimate_parasitics -placement
foreach round {1 2 3} {
  set moved 0
  foreach gate_name $::wqm_deep_gates {
    set gate [$block findInst $gate_name]
    set branch [expr { [::wqm_mean_arrival [::wqm_behind $gate]] - [::wqm_arrival $gate CLK] }]
    set target [expr { $clk_ch_mean - $branch }]
    set now [::wqm_arrival $gate CLK]
    utl::info FLW 938 [format "round %d: %s, branch %.3f ns, clock pin at %.3f for %.3f" $round $gate_name \
      $branch $now $target]
    if { abs($now - $target) < 0.1 } {
      continue
    }
    set buffer [dict get $joins $gate_name]
    set delay [expr { $now - [::wqm_arrival $buffer A] }]
    lassign [::wqm_center $gate] x y
    if { ![dict exists $far_joins $gate_name] || ![dict get $port_gates $gate_name] } {
      set net [::wqm_best_net $tree $x $y $target $delay 400]
      if { $net ne [[$buffer findITerm A] getNet] } {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        incr moved
        continue
      } elseif { $now - $target < 0.2 || ![dict get $port_gates $gate_name] } {
        continue
      }
      dict set far_joins $gate_name 1
    }
    if { [::wqm_refeed $buffer [expr { [::wqm_arrival $buffer A] - ($now - $target) }] [list $x $y] $tree \
        $::wqm_feed_reach] ne {} } {
      estimate_parasitics -placement
      ::wqm_repeat_feed [$gate findITerm CLK] $::wqm_feed_reach clkbuf_gate_feed
      incr moved
    }
  }
  estimate_parasitics -placement
  if { $moved == 0 } {
    break
  }
}

# SRAM clock pins and the test clock mux
# clk0 captures the write port from the registers of its address, data and enables, and is
# placed 0.2 ns after their mean, inside the window of -0.2 to +0.6 ns that leaves the write
# paths their setup. clk1 launches read data that the capture registers take after the falling
# edge, and is placed 0.2 ns ahead of their mean, inside the window of -0.6 to +0.2 ns. The
# mux input is placed at the flip-flop mean less the pclk branch, so that the pclk logic
# shifts with the rest in mode shift.
set joined {}
foreach held $::wqm_detached {
  lassign $held inst_name pin
  if { $inst_name in $::wqm_deep_gates } {
    continue
  }
  set inst [$block findInst $inst_name]
  if { $inst eq $mux } {
    set target [expr { $clk_ch_mean - $pclk_branch }]
  } else {
    set target [::wqm_sram_target $inst $pin $clk_ch_mean]
  }
  # an SRAM pin has its own clkbuf_16 below the join, about 0.3 ns more at ss
  set delay [expr { $inst eq $mux ? $buffer_delay : $buffer_delay + 0.3 }]
  set box [[$inst findITerm $pin] getBBox]
  set net [::wqm_best_net $tree [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    $target $delay 150]
  set buffer [::wqm_join $inst_name $pin $net $join_index]
  incr join_index
  lappend joined [list $inst_name $pin $target $buffer]
  utl::info FLW 933 [format "%s/%s fed from %s, target %.3f ns" $inst_name $pin [$net getName] $target]
}

# SRAM clock pin buffers, after the joins, since insert_buffer needs parasitics of them
estimate_parasitics -placement
foreach item $joined {
  lassign $item inst_name pin
  if { $pin ne "A1" } {
    ::wqm_sram_pin_buffer [$block findInst $inst_name] $pin
  }
}

# Each SRAM pin's join is then measured and moved by the pin's distance from its target, at
# most three times.
foreach round {1 2 3} {
  detailed_placement
  estimate_parasitics -placement
  set moved 0
  foreach item $joined {
    lassign $item inst_name pin target buffer
    if { $pin eq "A1" } {
      continue
    }
    set excess [expr { [::wqm_arrival [$block findInst $inst_name] $pin] - $target }]
    if { abs($excess) < 0.1 } {
      continue
    }
    set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
    set pin_xy [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { [::wqm_refeed $buffer [expr { [::wqm_arrival $buffer A] - $excess }] $pin_xy $tree $::wqm_feed_reach] ne {} } {
      incr moved
    }
  }
  estimate_parasitics -placement
  ::wqm_repeat_sram_feeds $::wqm_feed_reach
  utl::info FLW 948 "round $round: $moved SRAM clock joins moved"
  if { $moved == 0 } {
    break
  }
}
estimate_parasitics -placement

# SRAM input buffers
# The SRAM inputs carry 0.06 um2 of gate area, so a long route into one broke the antenna
# ratio and the repair stacked up to 66 diodes on a net, which then missed the slew limit by
# 1.3 ns. Each input gets a buf_8 beside its pin, so that the long route ends at a buffer's
# gate and only a few microns of wire reach the SRAM. A buf_8 there gives 0.06 to 0.07 ns of
# slew at the slow corner, inside the run-time views' 0.08 ns bound.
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
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [[$iterm getNet] getName] \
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

# long wires
# The antenna repair after global routing hung up to 41 diodes on single nets of about a
# millimetre into one flip-flop input, whose side area the 0.13 um2 gate cannot carry, and the
# diodes then broke the slew limit. Buffers every 600 um keep each stretch to a gate short.
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# registers on the clk_ch ports
# Sign-off holds them within 0.5 ns of the mean arrival over every clk_ch register, and the
# plan keeps them within 0.2 ns of it. An early register gets a clock buffer ahead of its
# pin, shared with the early ones of its net nearby. A late one is moved once, behind a
# clkbuf_4 of its own, to the tree net that brings it to the mean or, behind a gate, to the
# net that drives its leaf.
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

set tree_names {}
foreach candidate $tree {
  lappend tree_names [[lindex $candidate 0] getName]
}
set late_index 0
set gated_late {}
foreach round {1 2 3 4} {
  set mean [::wqm_clk_ch_mean]
  set early [dict create]
  set late [dict create]
  foreach inst $port_registers {
    set arrival [::wqm_arrival $inst CLK]
    if { $arrival < $mean - 0.2 } {
      dict lappend early [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    } elseif { $arrival > $mean + 0.2 && $round == 1 } {
      dict lappend late [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    }
  }
  utl::info FLW 935 [format "%d port registers against the clk_ch mean of %.3f ns, %d more than 0.2 ns early, %d late" \
    [llength $port_registers] $mean [llength [concat {*}[dict values $early]]] [llength [concat {*}[dict values $late]]]]
  if { [dict size $early] == 0 && [dict size $late] == 0 } {
    break
  }
  # The registers of a net can lie far apart (the ADC sample registers of both lanes), so
  # each cluster within ::wqm_cluster_um gets its own buffer.
  foreach side {early late} {
    dict for {net pins} [set $side] {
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
        set location [list [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }]]
        if { $side eq "early" } {
          insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net $net -load_pins $loads -location $location \
            -buffer_name clkbuf_port_$round
        } elseif { [lsearch -exact $tree_names $net] >= 0 } {
          # an ungated register: a tree net that a clkbuf_4 brings to the mean
          set feed [::wqm_best_net $tree {*}$centre $mean $buffer_delay 300]
        } else {
          # behind a gate: the net that drives its leaf
          set input [[[::wqm_driver [$block findNet $net]] getInst] findITerm A]
          if { $input eq "NULL" } {
            continue
          }
          set feed [$input getNet]
        }
        if { $side eq "late" } {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] \
            clkbuf_port_late_$late_index]
          if { [lsearch -exact $tree_names $net] < 0 } {
            lappend gated_late [$buffer getName]
          }
          incr late_index
          set out [odb::dbNet_create $block [$buffer getName]_net]
          $out setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm X] connect $out
          foreach iterm $members {
            $iterm disconnect
            $iterm connect $out
          }
          $buffer setLocation {*}$centre
          $buffer setPlacementStatus PLACED
        }
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Each late register's buffer is then measured and moved to an earlier net until its
# registers lie within 0.1 ns of the mean, at most three times. A buffer behind a gate stays
# on the net that drives its leaf, since every net that the move can take is ungated.
foreach round {1 2 3} {
  set mean [::wqm_clk_ch_mean]
  set moved 0
  for { set index 0 } { $index < $late_index } { incr index } {
    if { "clkbuf_port_late_$index" in $gated_late } {
      continue
    }
    set buffer [$block findInst clkbuf_port_late_$index]
    set registers [::wqm_flops_below [[$buffer findITerm X] getNet]]
    set excess [expr { [::wqm_mean_arrival $registers] - $mean }]
    if { abs($excess) < 0.1 } {
      continue
    }
    if { [::wqm_refeed $buffer [expr { [::wqm_arrival $buffer A] - $excess }] [::wqm_center [lindex $registers 0]] $tree] ne {} } {
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 944 "round $round: $moved late port-register buffers moved"
  if { $moved == 0 } {
    break
  }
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
  lassign $item inst_name pin target buffer
  utl::info FLW 934 [format "%s/%s clocked at %.3f ns for %.3f" $inst_name $pin \
    [::wqm_arrival [$block findInst $inst_name] $pin] $target]
}

# timing repair at both corners, hold with its margin
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
