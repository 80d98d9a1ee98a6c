# Clock procedures shared by the tree stage and the ECO rounds, and the trim of the SRAM clock
# pins and the port registers, which the ECO rounds repeat on the routed layout with sign-off's
# own extraction. The tree stage places both with placement parasitics, which read long clock
# wires as met3 alone; release 1.1's first run came out of routing with port registers 0.799 ns
# from the mean (0.15 ns at the tree stage) and nine SRAM clock pins outside their windows.

proc ::wqm_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::wqm_mean_arrival { insts } {
  set sum 0.0
  foreach inst $insts {
    set sum [expr { $sum + [::wqm_arrival $inst CLK] }]
  }
  return [expr { $sum / [llength $insts] }]
}

# A clock buffer moves to the tree net whose arrival is nearest the one wanted at its input,
# and beside that net's driver, so that the long wire to its sinks hangs on the buffer alone.
# Distance counts at 0.2 ns per mm against the buffer's present wire. A feed that will get
# repeaters every reach um (::wqm_repeat_feed) counts 0.3 ns a repeater as well, what each
# took at ss on the routed feeds of run trial-1.1g; without it the joins swung between long
# and short feeds. It returns the net that the buffer left, or {} where it stays.
proc ::wqm_repeaters { length reach } {
  return [expr { $reach > 0 ? max(0, int(ceil($length / $reach)) - 1) : 0 }]
}

proc ::wqm_refeed { buffer want sinks_xy tree { reach 0 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [::wqm_center $buffer] bx by
  set now [expr { (abs($bx - [lindex $sinks_xy 0]) + abs($by - [lindex $sinks_xy 1])) / double($dbu) }]
  set now_repeaters [::wqm_repeaters $now $reach]
  set best NULL
  set best_cost 1e9
  set own [[$buffer findITerm X] getNet]
  foreach candidate $tree {
    lassign $candidate net nx ny arrival
    if { $net eq $own } {
      continue
    }
    set length [expr { (abs($nx - [lindex $sinks_xy 0]) + abs($ny - [lindex $sinks_xy 1])) / double($dbu) }]
    set extra [expr { 0.3 * ([::wqm_repeaters $length $reach] - $now_repeaters) }]
    set cost [expr { abs($arrival + 2e-4 * ($length - $now) + $extra - $want) + 1e-4 * $length }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net nx ny arrival
  set old [[$buffer findITerm A] getNet]
  if { $net eq $old } {
    return {}
  }
  utl::info FLW 947 [format "%s moved to %s at %.3f ns for %.3f" [$buffer getName] [$net getName] $arrival $want]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation $nx $ny
  if { abs($nx - [lindex $sinks_xy 0]) + abs($ny - [lindex $sinks_xy 1]) > 200 * $dbu } {
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  return $old
}

# the flip-flops in the fan-in (forward 0) or fan-out (forward 1) of the given pins, through
# combinational cells
proc ::wqm_cone { iterms forward } {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm $iterms {
    if { [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      } elseif { [string match sky130_fd_sc_hd__sdf* [$master getName]] } {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if { ($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" \
            && [[$other getNet] getSigType] eq "SIGNAL" } {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# the flip-flops behind a gate, through its buffers and any gates behind it
proc ::wqm_behind { gate } {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm GCLK] ne "NULL" } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend queue [[$inst findITerm X] getNet]
      } elseif { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
        lappend found $inst
      }
    }
  }
  return $found
}

# the registers that an SRAM clock pin talks to: the writers of its port 0 inputs for clk0,
# the capture registers of its read data for clk1; and the pin's target arrival, 0.2 ns
# after the writers' mean or 0.2 ns ahead of the capture registers' mean
proc ::wqm_sram_target { inst pin fallback } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ($pin eq "clk0" && [regexp {^(din0|addr0|wmask0|csb0|web0)} $name]) \
        || ($pin eq "clk1" && [string match dout1* $name]) } {
      lappend pins $iterm
    }
  }
  set registers [::wqm_cone $pins [expr { $pin eq "clk1" }]]
  set offset [expr { $pin eq "clk0" ? 0.2 : -0.2 }]
  return [expr { ($registers ne {} ? [::wqm_mean_arrival $registers] : $fallback) + $offset }]
}

# the ungated nets of the clk_ch tree below the port, each with its driver's centre and the
# arrival at that driver's output; nets that clock an SRAM, its pin buffer or a feed repeater
# are left out, so that no SRAM or gate clock hangs behind another's join
proc ::wqm_tree_nets { { skip {} } } {
  set tree {}
  set queue [list [[[ord::get_db_block] findBTerm clk_ch] getNet]]
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || $inst in $skip \
          || ![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]] } {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if { $out eq "NULL" } {
        continue
      }
      set macro 0
      foreach sink [$out getITerms] {
        if { [[[$sink getInst] getMaster] isBlock] || [regexp {^clkbuf_(sram_pin|sram_feed|gate_feed)} [[$sink getInst] getName]] } {
          set macro 1
        }
      }
      if { !$macro } {
        lappend tree [list $out {*}[::wqm_center $inst] [::wqm_arrival $inst X]]
      }
      lappend queue $out
    }
  }
  return $tree
}

# the flip-flops behind the test clock mux, by name
proc ::wqm_mux_cone { } {
  set found [dict create]
  set queue [list [[[ord::get_db_block] findInst u_pclk_mux.u_cell] findITerm X]]
  set queue [list [[lindex $queue 0] getNet]]
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      } elseif { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
        dict set found [$inst getName] 1
      } elseif { [$inst findITerm GCLK] ne "NULL" } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# the mean arrival over the flip-flops of a clock in mode func, as sign-off takes it: for
# clk_ch every flip-flop that clk_ch reaches except those behind the test clock mux, which
# mode shift gives to clk_ch too; for pclk those behind the mux
proc ::wqm_clock_mean { clock } {
  set behind [::wqm_mux_cone]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
      continue
    }
    set clocks {}
    foreach c [get_property [get_pins [$inst getName]/CLK] clocks] {
      lappend clocks [get_property $c name]
    }
    if { $clocks eq {} || [dict exists $behind [$inst getName]] != ($clock eq "pclk") } {
      continue
    }
    set sum [expr { $sum + [::wqm_arrival $inst CLK] }]
    incr count
  }
  return [expr { $sum / $count }]
}

proc ::wqm_is_clock_buffer { inst } {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

# the flip-flops next to the ports whose names match the pattern, sorted by name
proc ::wqm_port_registers { pattern } {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] } {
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
        if { [regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|clkdlybuf)} [[$inst getMaster] getName]] } {
          lappend queue [[$inst findITerm [expr { $input ? "X" : "A" }]] getNet]
        } elseif { [$inst findITerm CLK] ne "NULL" } {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  set registers {}
  foreach name [lsort [dict keys $found]] {
    lappend registers [$block findInst $name]
  }
  return $registers
}

# trim on the routed layout
# Each SRAM clock pin more than ::wqm_trim_sram from its target has its join buffer moved to
# the tree net that brings it there. Registers more than a bound from the mean of their clock
# (::wqm_trim_port for the port registers, ::wqm_trim_spread for all) move as well. An early
# leaf, one whose registers are all early, gets a buffer ahead of its driver, and other early
# registers one beside them; of clkbuf_4, clkdlybuf4s25_1 and clkdlybuf4s50_1 it takes the one
# that brings them nearest the mean. A late leaf's driver moves onto the net above its own,
# where that net's driver is a clock buffer within 300 um; another late register moves onto
# the net that drives its leaf, where that driver lies within 100 um and that net's pins meet
# the clock pin slew bar. A late move that does
# not bring the registers nearer the mean is taken back, since one level of a gated branch
# can be worth more than the excess. Nothing moves past a clock gate. Each returns the nets
# whose pins changed.
set ::wqm_trim_sram 0.25
set ::wqm_trim_port 0.25
set ::wqm_trim_spread 0.6
set ::wqm_trim_gate 0.4
set ::wqm_trim_index 0
set ::wqm_feed_reach 600

proc ::wqm_trim_srams { } {
  set block [ord::get_db_block]
  set mean [::wqm_clock_mean clk_ch]
  set tree [::wqm_tree_nets]
  set touched {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      set target [::wqm_sram_target $inst $pin $mean]
      set now [::wqm_arrival $inst $pin]
      set excess [expr { $now - $target }]
      # the join above the pin's own buffer is the one that moves
      set buffer [[::wqm_driver [$iterm getNet]] getInst]
      while { [regexp {^clkbuf_sram_(pin|feed)} [$buffer getName]] } {
        set buffer [[::wqm_driver [[$buffer findITerm A] getNet]] getInst]
      }
      utl::info FLW 981 [format "%s/%s at %.3f ns for %.3f, driven by %s" [$inst getName] $pin $now $target \
        [$buffer getName]]
      if { abs($excess) < $::wqm_trim_sram } {
        continue
      }
      set box [$iterm getBBox]
      set xy [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set old [::wqm_refeed $buffer [expr { [::wqm_arrival $buffer A] - $excess }] $xy $tree $::wqm_feed_reach]
      ::wqm_trim_update
      if { $old ne {} } {
        lappend touched $old [[$buffer findITerm A] getNet] [$iterm getNet]
      }
    }
  }
  utl::info FLW 982 "[llength $touched] nets changed by the SRAM clock trim"
  return $touched
}

# repeaters on long clock feeds
# A join that a trim moves beside an early tree net's driver can reach its sink over nearly
# 2 mm: 0.70 ns of slew at an SRAM pin buffer's input gave 0.084 ns at the SRAM, over its
# 0.08 ns bound. Repeaters of an earlier call come out, and a feed longer than the reach gets
# clkbuf_16 repeaters evenly along it. Each returns the nets changed.
proc ::wqm_repeat_feed { sink reach prefix } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set touched {}

  # a chain whose every stage is within the reach stays as it is
  set load $sink
  set driver [::wqm_driver [$sink getNet]]
  set longest 0.0
  while { $driver ne "NULL" } {
    lassign [::wqm_iterm_xy $driver] dx dy
    lassign [::wqm_iterm_xy $load] sx sy
    set longest [expr { max($longest, (abs($sx - $dx) + abs($sy - $dy)) / double($dbu)) }]
    if { ![string match ${prefix}* [[$driver getInst] getName]] } {
      break
    }
    set load [[$driver getInst] findITerm A]
    set driver [::wqm_driver [$load getNet]]
  }
  if { $longest <= 1.05 * $reach } {
    return {}
  }

  set driver [::wqm_driver [$sink getNet]]
  set removed 0
  while { $driver ne "NULL" && [string match ${prefix}* [[$driver getInst] getName]] } {
    set repeater [$driver getInst]
    set feed [[$repeater findITerm A] getNet]
    set out [$driver getNet]
    $sink disconnect
    $sink connect $feed
    odb::dbInst_destroy $repeater
    if { [llength [$out getITerms]] == 0 } {
      odb::dbNet_destroy $out
    }
    set driver [::wqm_driver $feed]
    set removed 1
  }
  if { $removed } {
    lappend touched [$sink getNet]
    ::wqm_trim_update
  }
  if { $driver eq "NULL" } {
    return $touched
  }
  lassign [::wqm_iterm_xy $driver] dx dy
  lassign [::wqm_iterm_xy $sink] sx sy
  set length [expr { (abs($sx - $dx) + abs($sy - $dy)) / double($dbu) }]
  set stages [expr { int(ceil($length / $reach)) }]
  set load $sink
  for { set k [expr { $stages - 1 }] } { $k >= 1 } { incr k -1 } {
    set x [expr { ($dx + ($sx - $dx) * $k / double($stages)) / $dbu }]
    set y [expr { ($dy + ($sy - $dy) * $k / double($stages)) / $dbu }]
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -net [[$load getNet] getName] -load_pins $pin -location [list $x $y] -buffer_name $prefix \
      -net_name ${prefix}_net]]
    [[$repeater findITerm X] getNet] setSigType CLOCK
    lappend touched [[$repeater findITerm A] getNet] [[$repeater findITerm X] getNet]
    set load [$repeater findITerm A]
  }
  if { $stages > 1 } {
    utl::info FLW 949 [format "%s/%s fed over %.0f um, %d repeaters" [[$sink getInst] getName] \
      [[$sink getMTerm] getName] $length [expr { $stages - 1 }]]
  }
  return $touched
}

proc ::wqm_repeat_sram_feeds { reach } {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_sram_pin* [$inst getName]] } {
      lappend touched {*}[::wqm_repeat_feed [$inst findITerm A] $reach clkbuf_sram_feed]
    }
  }
  ::wqm_trim_update
  return [lsort -unique $touched]
}

# With placement parasitics, as in a test of these steps on the tree stage's database, each
# change needs a new estimate; with a SPEF read, the changed nets keep no parasitics.
proc ::wqm_trim_update { } {
  if { [info exists ::wqm_trim_estimate] && $::wqm_trim_estimate } {
    estimate_parasitics -placement
  }
}

proc ::wqm_trim_buffer { net loads location } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name wqm_trim_clkbuf_$::wqm_trim_index
  incr ::wqm_trim_index
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$net getName] \
    -load_pins $loads -location [list [expr { [lindex $location 0] / double($dbu) }] \
    [expr { [lindex $location 1] / double($dbu) }]] -buffer_name $name -net_name ${name}_net]]
  [[$inst findITerm X] getNet] setSigType CLOCK
  ::wqm_trim_update
  return $inst
}

proc ::wqm_earliest { insts } {
  set worst 1e9
  foreach inst $insts {
    set worst [expr { min($worst, [::wqm_arrival $inst CLK]) }]
  }
  return $worst
}

# the inserted buffer takes the clock buffer or delay buffer that brings its registers' mean
# nearest the mean of the clock
proc ::wqm_trim_delay { buffer insts mean } {
  set best ""
  set best_error 1e9
  foreach master {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    ::wqm_trim_update
    set error [expr { abs([::wqm_mean_arrival $insts] - $mean) }]
    if { $error < $best_error } {
      set best_error $error
      set best $master
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  ::wqm_trim_update
}

proc ::wqm_trim_registers { clock registers bound label } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [::wqm_clock_mean $clock]
  set touched {}
  # out-of-bound registers by leaf net and side
  set out [dict create]
  foreach inst $registers {
    set arrival [::wqm_arrival $inst CLK]
    if { $arrival < $mean - $bound } {
      dict lappend out [list [[$inst findITerm CLK] getNet] early] $inst
    } elseif { $arrival > $mean + $bound } {
      dict lappend out [list [[$inst findITerm CLK] getNet] late] $inst
    }
  }
  set leaves 0
  set single 0
  dict for {key insts} $out {
    lassign $key net side
    set net_name [$net getName]
    if { [::wqm_driver $net] eq "NULL" } {
      continue
    }
    set driver [[::wqm_driver $net] getInst]
    set sinks [::wqm_sinks $net]
    set whole [expr { [llength $sinks] == [llength $insts] && [::wqm_is_clock_buffer $driver] }]
    set input [$driver findITerm A]
    if { $side eq "early" } {
      if { $whole } {
        set buffer [::wqm_trim_buffer [$input getNet] [get_pins "[$driver getName]/A"] [::wqm_center $driver]]
        ::wqm_trim_delay $buffer $insts $mean
      } else {
        set buffer {}
        foreach cluster [::wqm_clusters [lmap inst $insts {$inst findITerm CLK}] [expr { 30.0 * $dbu }]] {
          lassign $cluster centre members
          set loads [lmap iterm $members {get_pins "[[$iterm getInst] getName]/CLK"}]
          set buffer [::wqm_trim_buffer $net $loads $centre]
          ::wqm_trim_delay $buffer [lmap iterm $members {$iterm getInst}] $mean
          incr single [llength $members]
        }
      }
      if { $whole } {
        incr leaves
      }
      utl::info FLW 985 [format "%s: %d early on %s (%s), now from %.3f ns against %.3f" $label [llength $insts] \
        $net_name [expr { $whole ? "leaf" : "registers" }] [::wqm_earliest $insts] $mean]
      continue
    }
    # late
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      utl::info FLW 983 [format "%s: %d late on %s behind %s; kept" $label [llength $insts] $net_name [$driver getName]]
      continue
    }
    set upper [$input getNet]
    set upper_driver [::wqm_driver $upper]
    if { $whole && $upper_driver ne "NULL" && [::wqm_is_clock_buffer [$upper_driver getInst]] \
        && [[[$upper_driver getInst] findITerm A] getNet] ne "NULL" } {
      lassign [::wqm_center $driver] x y
      lassign [::wqm_center [$upper_driver getInst]] ux uy
      if { abs($x - $ux) + abs($y - $uy) <= 300 * $dbu } {
        set top [[[$upper_driver getInst] findITerm A] getNet]
        set before [::wqm_mean_arrival $insts]
        $input disconnect
        $input connect $top
        ::wqm_trim_update
        set after [::wqm_mean_arrival $insts]
        if { abs($after - $mean) >= abs($before - $mean) } {
          $input disconnect
          $input connect $upper
          ::wqm_trim_update
          utl::info FLW 983 [format "%s: leaf %s late at %.3f ns against %.3f, %.3f ahead of %s; kept" $label \
            $net_name $before $mean $after [[$upper_driver getInst] getName]]
          continue
        }
        lappend touched $upper $top
        incr leaves
        utl::info FLW 984 [format "%s: leaf %s late, its driver moved ahead of %s, registers from %.3f to %.3f ns against %.3f" \
          $label $net_name [[$upper_driver getInst] getName] $before $after $mean]
        continue
      }
    }
    # A register may join the net above only where that net's pins already meet the clock
    # pin slew bar; such nets drive buffer inputs, and registers moved onto them in run
    # full-1.1c saw 404 ps of clock slew at tt against sign-off's 150 ps.
    if { [::wqm_worst_clock_slew $upper] > $::wqm_clock_bar } {
      utl::info FLW 983 [format "%s: %d late on %s, the net above at %.3f ns of slew; kept" $label [llength $insts] \
        $net_name [::wqm_worst_clock_slew $upper]]
      continue
    }
    lassign [::wqm_center $driver] dx dy
    foreach inst $insts {
      lassign [::wqm_center $inst] x y
      if { abs($x - $dx) + abs($y - $dy) > 100 * $dbu } {
        utl::info FLW 983 [format "%s: %s late, its leaf driver %s too far to pass; kept" $label [$inst getName] \
          [$driver getName]]
        continue
      }
      set clk [$inst findITerm CLK]
      set before [::wqm_arrival $inst CLK]
      $clk disconnect
      $clk connect $upper
      ::wqm_trim_update
      set after [::wqm_arrival $inst CLK]
      if { abs($after - $mean) >= abs($before - $mean) } {
        $clk disconnect
        $clk connect $net
        ::wqm_trim_update
        utl::info FLW 983 [format "%s: %s late at %.3f ns against %.3f, %.3f ahead of %s; kept" $label [$inst getName] \
          $before $mean $after [$driver getName]]
        continue
      }
      lappend touched $net $upper
      incr single
      utl::info FLW 984 [format "%s: %s late, moved ahead of %s, from %.3f to %.3f ns against %.3f" $label \
        [$inst getName] [$driver getName] $before $after $mean]
    }
  }
  utl::info FLW 986 [format "%s: mean %.3f ns, %d leaves and %d registers moved" $label $mean $leaves $single]
  return $touched
}

# the port registers of a clock, and every flip-flop of it
proc ::wqm_trim_ports { clock pattern } {
  return [::wqm_trim_registers $clock [::wqm_port_registers $pattern] $::wqm_trim_port "$clock port registers"]
}

proc ::wqm_trim_spread { clock } {
  set behind [::wqm_mux_cone]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] \
        && [get_property [get_pins [$inst getName]/CLK] clocks] ne {} \
        && [dict exists $behind [$inst getName]] == ($clock eq "pclk") } {
      lappend registers $inst
    }
  }
  return [::wqm_trim_registers $clock $registers $::wqm_trim_spread "$clock registers"]
}

# Clock gates whose registers lie, on the mean, more than the bound from the mean of the clock
# move as a whole, so that their branch keeps its own balance: an early gate behind a buffer
# ahead of its clock pin, a late one onto the net above its clock driver's, where that driver
# is a clock buffer within 500 um, unless that brings them no nearer. Only gates hanging on
# buffers of the clock's own tree move.
proc ::wqm_trim_gates { clock bound } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [::wqm_clock_mean $clock]
  set behind_mux [::wqm_mux_cone]
  set touched {}
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] } {
      continue
    }
    set registers [::wqm_behind $inst]
    if { $registers eq {} || [dict exists $behind_mux [[lindex $registers 0] getName]] != ($clock eq "pclk") } {
      continue
    }
    set clk [$inst findITerm CLK]
    set driver [::wqm_driver [$clk getNet]]
    if { $driver eq "NULL" || ![::wqm_is_clock_buffer [$driver getInst]] } {
      continue
    }
    set driver [$driver getInst]
    if { [string match clkbuf_gate_feed* [$driver getName]] } {
      continue
    }
    set now [::wqm_mean_arrival $registers]
    if { $now < $mean - $bound } {
      set buffer [::wqm_trim_buffer [$clk getNet] [get_pins "[$inst getName]/CLK"] [::wqm_center $inst]]
      ::wqm_trim_delay $buffer $registers $mean
      incr moved
    } elseif { $now > $mean + $bound } {
      set upper [[$driver findITerm A] getNet]
      lassign [::wqm_center $inst] x y
      lassign [::wqm_center $driver] dx dy
      if { $upper eq "NULL" || abs($x - $dx) + abs($y - $dy) > 500 * $dbu } {
        utl::info FLW 987 [format "%s: gate %s late at %.3f ns against %.3f, behind %s; kept" $clock [$inst getName] \
          $now $mean [$driver getName]]
        continue
      }
      set lower [$clk getNet]
      $clk disconnect
      $clk connect $upper
      ::wqm_trim_update
      if { abs([::wqm_mean_arrival $registers] - $mean) >= abs($now - $mean) } {
        $clk disconnect
        $clk connect $lower
        ::wqm_trim_update
        continue
      }
      lappend touched $lower $upper
      incr moved
    } else {
      continue
    }
    utl::info FLW 988 [format "%s: gate %s with %d registers from %.3f ns to %.3f against %.3f" $clock [$inst getName] \
      [llength $registers] $now [::wqm_mean_arrival $registers] $mean]
  }
  utl::info FLW 989 "$clock: $moved clock gates moved"
  return $touched
}
