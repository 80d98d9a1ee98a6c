set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# The clock of a flip-flop, traced back through buffers and clock gates: clk_ch, or pclk for
# the logic behind the test clock mux.
proc ::wqm_clock_domain { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      utl::error FLW 920 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match u_pclk_mux.* [$inst getName]] } {
      return pclk
    } elseif { [string match sky130_fd_sc_hd__*dlclkp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sky130_fd_sc_hd__(clk)?buf_} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 921 "clock of [$iterm getName] passes [$inst getName] ($master)"
    }
  }
}

proc ::wqm_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# scan flip-flops by clock domain
set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]] } {
    continue
  }
  if { [$inst findITerm CLK] eq "NULL" } {
    utl::error FLW 922 "[$inst getName] is a falling-edge flip-flop, which the chains do not take"
  }
  lassign [::wqm_center $inst] x y
  switch [::wqm_clock_domain [$inst findITerm CLK]] {
    clk_ch { lappend core_flops [list $x $y $inst] }
    pclk { lappend pclk_flops [list $x $y $inst] }
    default { utl::error FLW 923 "[$inst getName] has a clock from neither clk_ch nor pclk" }
  }
}
set total [expr { [llength $core_flops] + [llength $pclk_flops] }]
if { [llength $pclk_flops] > $total / $chain_count / 2 } {
  utl::error FLW 924 "[llength $pclk_flops] pclk flip-flops do not fit in the middle of one chain"
}

# chain membership
# The clk_ch flip-flops are taken from west to east and cut into runs, so each chain covers
# one strip of the die. The pclk flip-flops travel as one block at their mean position and
# count toward the chain that they join, so all chains are of equal length.
set units [lsort -integer -index 0 $core_flops]
set pclk_x 0
set pclk_y 0
foreach flop $pclk_flops {
  set pclk_x [expr { $pclk_x + [lindex $flop 0] }]
  set pclk_y [expr { $pclk_y + [lindex $flop 1] }]
}
set block_size [llength $pclk_flops]
set block_chain -1
if { $block_size > 0 } {
  set pclk_x [expr { $pclk_x / $block_size }]
  set pclk_y [expr { $pclk_y / $block_size }]
  set position 0
  while { $position < [llength $units] && [lindex $units $position 0] < $pclk_x } {
    incr position
  }
  set start 0
  for { set k 0 } { $k < $chain_count } { incr k } {
    if { $start <= $position } {
      set block_chain $k
    }
    incr start [expr { $total * ($k + 1) / $chain_count - $total * $k / $chain_count }]
  }
}
set chains {}
set start 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set size [expr { $total * ($k + 1) / $chain_count - $total * $k / $chain_count }]
  if { $k == $block_chain } {
    set members [lrange $units $start [expr { $start + $size - $block_size - 1 }]]
    lappend members [list $pclk_x $pclk_y pclk]
    incr start [expr { $size - $block_size }]
  } else {
    set members [lrange $units $start [expr { $start + $size - 1 }]]
    incr start $size
  }
  lappend chains $members
}

# chain order
# Each chain runs north through the western half of its strip and back south through the
# eastern half, so it starts and ends near the scan ports on the south edge. The pclk block
# keeps at least 16 flip-flops of clk_ch on either side.
proc ::wqm_order { members } {
  set by_x [lsort -integer -index 0 $members]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -integer -increasing -index 1 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order [concat $up $down]
  set at [lsearch -index 2 $order pclk]
  if { $at >= 0 } {
    set item [lindex $order $at]
    set order [lreplace $order $at $at]
    set at [expr { min(max($at, 16), [llength $order] - 16) }]
    set order [linsert $order $at $item]
  }
  return $order
}

proc ::wqm_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::wqm_output_net { block inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach members $chains {
  set order [::wqm_order $members]

  # the pclk block goes in whole, behind a lockup latch on the clock of the flip-flop before it
  set flops {}
  foreach item $order {
    if { [lindex $item 2] eq "pclk" } {
      foreach flop [lsort -integer -index 1 $pclk_flops] {
        lappend flops [lindex $flop 2]
      }
    } else {
      lappend flops [lindex $item 2]
    }
  }

  # no chain ends on the first stage of a synchronizer
  set last [expr { [llength $flops] - 1 }]
  while { $last > 0 && [string match *.stage1* [[lindex $flops $last] getName]] } {
    incr last -1
  }
  if { $last != [llength $flops] - 1 } {
    set flops [concat [lrange $flops 0 [expr { $last - 1 }]] [lrange $flops [expr { $last + 1 }] end] \
      [list [lindex $flops $last]]]
  }

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous NULL
  set pclk_first ""
  foreach flop $flops {
    set domain [::wqm_clock_domain [$flop findITerm CLK]]
    if { $previous ne "NULL" && $domain eq "pclk" && $pclk_first eq "" } {
      set pclk_first [$flop getName]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
      ::wqm_connect $latch D $net
      ::wqm_connect $latch GATE_N [[$previous findITerm CLK] getNet]
      set net [::wqm_output_net $block $latch Q "scan_lockup_${index}_q"]
      lassign [::wqm_center $flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    ::wqm_connect $flop SCD $net
    set net [::wqm_output_net $block $flop Q "[$flop getName]_scan_q"]
    set previous $flop
  }

  # scan_out takes the last Q in place of the tie that held it low
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tie_net $port_net
  while { 1 } {
    set driver NULL
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      utl::error FLW 925 "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if { [string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]] } {
      break
    }
    set tie_net [[$inst findITerm A] getNet]
  }
  foreach iterm [$tie_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      ::wqm_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $tie_net
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm isOutputSignal] } {
      set used 1
    }
  }
  if { !$used } {
    odb::dbInst_destroy $inst
  }

  puts $report "chain $index: [llength $flops] flip-flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  if { $pclk_first ne "" } {
    puts $report "  pclk block of [llength $pclk_flops] from $pclk_first, behind scan_lockup_$index"
  }
  incr index
}
close $report

global_connect
utl::info FLW 926 "[llength $chains] scan chains stitched over $total flip-flops"
