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

proc ::wqm_arrival { inst pin } {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

source $::env(WQM_FLOW)/eco_common.tcl
set before [::wqm_snapshot]
remove_fillers
global_route -start_incremental

# slow clock leaves
# The tree builder left some leaf nets spanning up to a millimetre (port registers, the pclk
# logic of the bridge and its table and weight gates), so their far clock pins see a slow
# ramp: 324 ps at tt against the 150 ps limit in the sign-off of the previous round. A leaf
# whose worst clock pin exceeds the bar at ss first gets the largest clock buffer as its
# driver; if it still exceeds, its pins are split into clusters no wider than
# ::wqm_cluster_um from their centre, each driven by a clkbuf_8 at that centre. The
# clusters of one leaf all gain the same stage, so they stay balanced among themselves.
set ::wqm_clock_bar 0.20
set ::wqm_cluster_um 60.0

# the clock pins of flip-flops and latches on a net: those that sign-off's clock slew counts
proc ::wqm_register_sinks { net } {
  set sinks {}
  foreach iterm [::wqm_sinks $net] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set name [$master getName]
    if { ($pin eq "CLK" && [string match sky130_fd_sc_hd__*df* $name]) \
        || ([string match GATE* $pin] && [string match sky130_fd_sc_hd__dlx* $name]) } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ::wqm_worst_register_slew { net } {
  set worst 0.0
  foreach iterm [::wqm_register_sinks $net] {
    set slew [::wqm_pin_slew $iterm]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# k-means in Manhattan distance, seeded evenly along x, for the smallest k whose clusters
# all lie within the radius
proc ::wqm_clusters { sinks radius } {
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[::wqm_iterm_xy $iterm]]
  }
  set points [lsort -integer -index 1 $points]
  set n [llength $points]
  for { set k 1 } { $k <= $n } { incr k } {
    set centres {}
    for { set i 0 } { $i < $k } { incr i } {
      set p [lindex $points [expr { int(($i + 0.5) * $n / $k) }]]
      lappend centres [lrange $p 1 2]
    }
    for { set round 0 } { $round < 20 } { incr round } {
      set members [lrepeat $k {}]
      foreach p $points {
        lassign $p iterm x y
        set best 0
        set best_d 1e18
        for { set i 0 } { $i < $k } { incr i } {
          lassign [lindex $centres $i] cx cy
          set d [expr { abs($x - $cx) + abs($y - $cy) }]
          if { $d < $best_d } {
            set best_d $d
            set best $i
          }
        }
        lset members $best [concat [lindex $members $best] [list $p]]
      }
      set moved 0
      for { set i 0 } { $i < $k } { incr i } {
        set group [lindex $members $i]
        if { $group eq {} } {
          continue
        }
        set sx 0
        set sy 0
        foreach p $group {
          incr sx [lindex $p 1]
          incr sy [lindex $p 2]
        }
        set c [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
        if { $c ne [lindex $centres $i] } {
          set moved 1
        }
        lset centres $i $c
      }
      if { !$moved } {
        break
      }
    }
    set wide 0
    for { set i 0 } { $i < $k } { incr i } {
      lassign [lindex $centres $i] cx cy
      foreach p [lindex $members $i] {
        if { abs([lindex $p 1] - $cx) + abs([lindex $p 2] - $cy) > $radius } {
          set wide 1
        }
      }
    }
    if { !$wide } {
      break
    }
  }
  set result {}
  for { set i 0 } { $i < [llength $centres] } { incr i } {
    set group [lindex $members $i]
    if { $group ne {} } {
      set iterms {}
      foreach p $group {
        lappend iterms [lindex $p 0]
      }
      lappend result [list [lindex $centres $i] $iterms]
    }
  }
  return $result
}

set slow_leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [::wqm_driver $net]
  if { $driver eq "NULL" || [llength [::wqm_register_sinks $net]] == 0 } {
    continue
  }
  set worst [::wqm_worst_register_slew $net]
  if { $worst > $::wqm_clock_bar } {
    lappend slow_leaves [list $net $worst]
  }
}
utl::info FLW 963 "[llength $slow_leaves] clock nets with a clock pin over $::wqm_clock_bar ns at ss"
set clock_buffers 0
foreach leaf $slow_leaves {
  lassign $leaf net worst
  set driver [::wqm_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match sky130_fd_sc_hd__clkbuf_* $master] && $master ne "sky130_fd_sc_hd__clkbuf_16" } {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set now [::wqm_worst_register_slew $net]
    utl::info FLW 964 [format "%s: driver %s %s made clkbuf_16, %.3f -> %.3f ns" [$net getName] [$inst getName] $master $worst $now]
    set worst $now
  }
  if { $worst <= $::wqm_clock_bar } {
    continue
  }
  set pin_count [llength [::wqm_register_sinks $net]]
  set clusters [::wqm_clusters [::wqm_register_sinks $net] [expr { $::wqm_cluster_um * $dbu }]]
  foreach cluster $clusters {
    lassign $cluster centre iterms
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr clock_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }]] \
      -buffer_name wqm_eco_clkbuf_$clock_buffers -net_name wqm_eco_clknet_$clock_buffers
    [[lindex $iterms 0] getNet] setSigType CLOCK
  }
  utl::info FLW 965 [format "%s: %.3f ns at its worst clock pin, %d pins in %d clusters" [$net getName] $worst \
    $pin_count [llength $clusters]]
}
utl::info FLW 966 "$clock_buffers clock buffers inserted"

# the test clock mux's feed from clk_ch
# Its buffer moves to the ungated tree net whose arrival puts the pclk flip-flops at the
# mean of the clk_ch ones, with 1 ns per mm of distance counted against a far net. That
# takes away the cause of mode shift's hold and removal misses into the pclk logic.
set mux [$block findInst u_pclk_mux.u_cell]
set feed [[[$mux findITerm A1] getNet] getITerms]
foreach iterm $feed {
  if { [$iterm isOutputSignal] } {
    set feed_buffer [$iterm getInst]
  }
}
set pclk_sum 0.0
set pclk_count 0
set queue [list [[$mux findITerm X] getNet]]
while { $queue ne {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match sky130_fd_sc_hd__sdf* $master] } {
      set pclk_sum [expr { $pclk_sum + [::wqm_arrival $inst CLK] }]
      incr pclk_count
    } elseif { [$inst findITerm GCLK] ne "NULL" } {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif { [$inst findITerm X] ne "NULL" } {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
set all_sum 0.0
set all_count 0
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
    set all_sum [expr { $all_sum + [::wqm_arrival $inst CLK] }]
    incr all_count
  }
}
set clk_ch_mean [expr { ($all_sum - $pclk_sum) / ($all_count - $pclk_count) }]
set branch [expr { $pclk_sum / $pclk_count - [::wqm_arrival $feed_buffer A] }]
set target [expr { $clk_ch_mean - $branch }]

set tree {}
set queue [list [[$block findBTerm clk_ch] getNet]]
while { $queue ne {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || $inst eq $feed_buffer \
        || ![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if { $out ne "NULL" } {
      lappend tree [list $out {*}[$inst getLocation] [::wqm_arrival $inst X]]
      lappend queue $out
    }
  }
}
lassign [$feed_buffer getLocation] fx fy
set best NULL
set best_cost 1e9
foreach candidate $tree {
  lassign $candidate net nx ny arrival
  set cost [expr { abs($arrival - $target) + 1e-3 * (abs($nx - $fx) + abs($ny - $fy)) / double($dbu) }]
  if { $cost < $best_cost } {
    set best_cost $cost
    set best $net
  }
}
set old_feed [[$feed_buffer findITerm A] getNet]
set touched [list $old_feed $best]
[$feed_buffer findITerm A] disconnect
[$feed_buffer findITerm A] connect $best
utl::info FLW 960 [format "pclk flip-flops %.3f ns after the clk_ch mean of %.3f ns; mux feed moved from %s to %s, target %.3f ns" \
  [expr { $pclk_sum / $pclk_count - $clk_ch_mean }] $clk_ch_mean [$old_feed getName] [$best getName] $target]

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
