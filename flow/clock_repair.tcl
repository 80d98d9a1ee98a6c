set ::wqm_dont_use $::env(DONT_USE_CELLS)

proc ::wqm_usable { name } {
  foreach pattern $::wqm_dont_use {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# the masters of a family (base name and drive strength), smallest first
proc ::wqm_family { master_name } {
  if { ![regexp {^(.*_)(\d+)$} $master_name -> base size] } {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach m [$lib getMasters] {
      set n [$m getName]
      if { [string first $base $n] == 0 && [regexp {^\d+$} [string range $n [string length $base] end]] \
          && [::wqm_usable $n] } {
        set s [string range $n [string length $base] end]
        lappend sizes [list $s $n]
      }
    }
  }
  return [lsort -integer -index 0 -unique $sizes]
}

proc ::wqm_pin_slew { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    return 0.0
  }
  return [get_property $pin slew_max]
}

proc ::wqm_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc ::wqm_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ::wqm_worst_clock_slew { net } {
  set worst 0.0
  foreach iterm [::wqm_sinks $net] {
    set slew [::wqm_pin_slew $iterm]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc ::wqm_iterm_xy { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# slow clock leaves
# A leaf whose worst register clock pin exceeds the bar at ss first gets the largest clock
# buffer as its driver; if it still exceeds, its register pins are split into clusters no
# wider than ::wqm_cluster_um from their centre, each driven by a clkbuf_8 at that centre.
# The clusters of one leaf all gain the same stage, so they stay balanced among themselves.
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

set ::wqm_clock_buffers 0

proc ::wqm_split_slow_leaves { prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  set count 0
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
      incr ::wqm_clock_buffers
    incr count
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }]] \
        -buffer_name ${prefix}_clkbuf_$::wqm_clock_buffers -net_name ${prefix}_clknet_$::wqm_clock_buffers
      [[lindex $iterms 0] getNet] setSigType CLOCK
    }
    utl::info FLW 965 [format "%s: %.3f ns at its worst clock pin, %d pins in %d clusters" [$net getName] $worst \
      $pin_count [llength $clusters]]
  }
  utl::info FLW 966 "$count clock buffers inserted"
}

# the test clock mux's feed from clk_ch, in mode shift
# Its buffer moves to the ungated tree net whose arrival puts the pclk flip-flops nearest the
# mean of the clk_ch ones, among the nets driven within the radius of the mux, and takes a
# clkbuf_16 for a wire over 200 um. Release 1.1's first run took the port buffer's own net,
# 2.6 mm from the mux, and broke the clock slew limit on the trunk. The mux stands at the
# south edge, 0.9 mm from the root of the tree, whose net is the earliest tap that sign-off's
# port window in mode shift needs (the pclk flip-flops came 1.85 ns late behind a tap within
# 600 um, run full-1.1b), so the radius is 1 mm. Where no net within it is early enough, the
# pclk flip-flops stay late; the lockup latch ahead of them in their chain takes that, and
# the hold repair of that mode the rest. It returns the nets whose pins changed.
proc ::wqm_arrival { inst pin } {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc ::wqm_move_mux_feed { tolerance { radius 1000 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  set offset [expr { $pclk_sum / $pclk_count - $clk_ch_mean }]
  if { abs($offset) <= $tolerance } {
    utl::info FLW 959 [format "pclk flip-flops %.3f ns from the clk_ch mean of %.3f ns; mux feed kept" \
      $offset $clk_ch_mean]
    return {}
  }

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
  # The buffer goes beside the chosen net's driver, so that the long wire to the mux hangs
  # on the buffer alone and not on a tree net. Its delay is estimated at 0.2 ns per mm
  # against the wire that the buffer drives now, and the next call measures what remains.
  set mux_xy [$mux getLocation]
  set feed_xy [$feed_buffer getLocation]
  set now [expr { (abs([lindex $feed_xy 0] - [lindex $mux_xy 0]) + abs([lindex $feed_xy 1] - [lindex $mux_xy 1])) / double($dbu) }]
  set best NULL
  set best_cost 1e9
  foreach candidate $tree {
    lassign $candidate net nx ny arrival
    set length [expr { (abs($nx - [lindex $mux_xy 0]) + abs($ny - [lindex $mux_xy 1])) / double($dbu) }]
    if { $length > $radius } {
      continue
    }
    set cost [expr { abs($arrival + 2e-4 * ($length - $now) - $target) + 1e-4 * $length }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $candidate
    }
  }
  if { $best eq "NULL" } {
    utl::info FLW 957 [format "pclk flip-flops %.3f ns from the clk_ch mean of %.3f ns; no tree net within %.0f um of the mux" \
      $offset $clk_ch_mean $radius]
    return {}
  }
  lassign $best net nx ny arrival
  set old_feed [[$feed_buffer findITerm A] getNet]
  if { $net eq $old_feed } {
    utl::info FLW 958 [format "pclk flip-flops %.3f ns from the clk_ch mean of %.3f ns; no better feed than %s" \
      $offset $clk_ch_mean [$net getName]]
    return {}
  }
  [$feed_buffer findITerm A] disconnect
  [$feed_buffer findITerm A] connect $net
  $feed_buffer setLocation $nx $ny
  set length [expr { (abs($nx - [lindex $mux_xy 0]) + abs($ny - [lindex $mux_xy 1])) / double($dbu) }]
  if { $length > 200 } {
    $feed_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  utl::info FLW 960 [format "pclk flip-flops %.3f ns after the clk_ch mean of %.3f ns; mux feed moved from %s to %s (%.3f ns, %.0f um from the mux), target %.3f ns" \
    $offset $clk_ch_mean [$old_feed getName] [$net getName] $arrival $length $target]
  set best $net
  return [list $old_feed $best]
}

# long clock wires
# The builder can leave a net of its tree with a sink far from its clock buffer
# (clknet_2_1_0 reached clkbuf_leaf_14 over 900 um, 0.87 ns of slew at ss once routed), and
# a later slew repair beside the driver slows every sink. Sinks beyond the reach get a
# clkbuf_16 of their own halfway to their centre. The trunk from the port buffer is left as
# it is, since a stage there would only delay the whole tree.
proc ::wqm_repeat_long_clock_wires { reach prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [::wqm_driver $net]
    if { $driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [::wqm_iterm_xy $driver] dx dy
    set far {}
    foreach iterm [::wqm_sinks $net] {
      lassign [::wqm_iterm_xy $iterm] x y
      if { abs($x - $dx) + abs($y - $dy) > $reach * $dbu } {
        lappend far $iterm
      }
    }
    if { $far ne {} } {
      lappend long [list $net $driver $far]
    }
  }
  set count 0
  foreach item $long {
    lassign $item net driver far
    set pins {}
    set sx 0
    set sy 0
    foreach iterm $far {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [::wqm_iterm_xy $iterm] x y
      incr sx $x
      incr sy $y
    }
    lassign [::wqm_iterm_xy $driver] dx dy
    set n [llength $far]
    set mx [expr { ($dx + $sx / $n) / 2.0 / $dbu }]
    set my [expr { ($dy + $sy / $n) / 2.0 / $dbu }]
    set name ${prefix}_$count
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$net getName] \
      -load_pins $pins -location [list $mx $my] -buffer_name $name -net_name ${name}_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    utl::info FLW 990 [format "%s: %d of its sinks beyond %.0f um, %s at (%.1f, %.1f)" [$net getName] $n $reach \
      [$buffer getName] $mx $my]
    incr count
  }
  utl::info FLW 991 "$count long clock wires given a repeater"
  return $count
}
