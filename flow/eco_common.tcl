# data slew and capacitance, from the SPEF
# The round before this one called repair_design, which found no parasitics here (EST-0027)
# and put clkbuf_1 repeaters on long nets: -0.228 ns of setup and slews up to 2.6 ns came
# from them. Instead, every driver of a net with a pin over ::wqm_slew_bar at ss, or over
# its capacitance limit, is sized up within its family to reach ::wqm_slew_aim by the SPEF;
# a driver with no larger size, a macro or a delay cell, gets a buf_8 halfway to its loads
# once the slew passes ::wqm_split_bar, and a clock net over the limit itself a clkbuf_16.
# The bar leaves 0.15 ns of the 0.75 ns limit for the reroute.
set ::wqm_slew_bar 0.6
set ::wqm_slew_aim 0.5
set ::wqm_split_bar 0.7
set ::wqm_split 0
set ::wqm_slew_prefix wqm_eco_slew
set ::wqm_split_nets [dict create]

proc ::wqm_fix_slew { round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $::wqm_slew_bar [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_transition 0.75 [current_design]
  set nets [dict create]
  set kind slew
  foreach line [split $text "\n"] {
    if { [string match "max slew*" $line] } {
      set kind slew
    } elseif { [string match "max capacitance*" $line] } {
      set kind capacitance
    }
    if { ![regexp {^(\S+)\s+[-\d.e]+\s+[-\d.e]+\s+(-[\d.e]+) \(VIOLATED\)} $line -> name slack] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] [list $net $kind]
  }
  set sized 0
  set split 0
  dict for {name entry} $nets {
    lassign $entry net kind
    set driver [::wqm_driver $net]
    if { $driver eq "NULL" } {
      utl::warn FLW 967 "$name misses its $kind limit and is driven by a port"
      continue
    }
    set worst [::wqm_worst_clock_slew $net]
    # A clock net is left to the clock section above unless it breaks the limit itself.
    set clock [expr { [$net getSigType] eq "CLOCK" }]
    if { $clock && $kind eq "slew" && $worst <= 0.75 } {
      continue
    }
    # A net split in an earlier round keeps the SPEF of its old wire, so its slew here
    # says nothing new.
    if { [dict exists $::wqm_split_nets $name] } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set family [::wqm_family $master]
    set size 0
    regexp {_(\d+)$} $master -> size
    set factor [expr { $kind eq "slew" ? $worst / $::wqm_slew_aim : 2.0 }]
    set choice ""
    foreach entry $family {
      lassign $entry s n
      if { $s > $size && $s >= $size * $factor } {
        set choice $n
        break
      }
    }
    if { $choice eq "" && [llength $family] > 0 && [lindex $family end 0] > $size } {
      set choice [lindex $family end 1]
    }
    if { $clock } {
      set choice ""
    }
    if { $choice ne "" } {
      $inst swapMaster [[ord::get_db] findMaster $choice]
      incr sized
      utl::info FLW 968 [format "round %d: %s (%s, %.3f ns) driver %s %s -> %s" $round $name $kind $worst \
        [$inst getName] $master $choice]
      continue
    }
    # A buffer costs a stage of delay, so it goes only where the slew nears the limit.
    if { $worst <= $::wqm_split_bar } {
      continue
    }
    # On a clock net the buffer takes only the slow sinks, halfway to them, so that the near
    # sinks keep their arrival and the far ones lose the long wire; taking every sink had
    # left a far leaf buffer of the gate tree at 0.98 ns in run full-1.1c.
    set sinks [::wqm_sinks $net]
    if { $clock } {
      set slow {}
      foreach iterm $sinks {
        if { [::wqm_pin_slew $iterm] > $::wqm_slew_aim } {
          lappend slow $iterm
        }
      }
      if { $slow ne {} } {
        set sinks $slow
      }
    }
    set pins {}
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [::wqm_iterm_xy $iterm] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $sinks]
    lassign [::wqm_iterm_xy $driver] dx dy
    set mx [expr { ($dx + $sx / $n) / 2.0 / $dbu }]
    set my [expr { ($dy + $sy / $n) / 2.0 / $dbu }]
    incr ::wqm_split
    dict set ::wqm_split_nets $name 1
    set buffer [expr { $clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8" }]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $mx $my] -buffer_name ${::wqm_slew_prefix}_$::wqm_split -net_name ${::wqm_slew_prefix}_net_$::wqm_split
    incr split
    utl::info FLW 969 [format "round %d: %s (%s, %.3f ns) driver %s %s has no larger size: %s at (%.1f, %.1f)" \
      $round $name $kind $worst [$inst getName] $master $buffer $mx $my]
  }
  utl::info FLW 970 "round $round: [dict size $nets] nets over, $sized drivers sized up, $split buffers inserted"
}

# A route that extends nets which keep their wires, as after an antenna repair, can still
# stop with DRT-1231 (see ::wqm_boundary_nets), naming up to two pins. Every pin named in an
# attempt has the wires of its nets removed, and the route runs again.
proc ::wqm_route { args } {
  foreach attempt {1 2 3 4 5 6} {
    set start [file size $::env(WQM_ECO_LOG)]
    if { ![catch { detailed_route {*}$args } message] } {
      return
    }
    set log [open $::env(WQM_ECO_LOG)]
    seek $log $start
    set names [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $log]]
    close $log
    if { $names eq {} } {
      error $message
    }
    foreach {match name} $names {
      set inst [[ord::get_db_block] findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::warn FLW 962 "no access to a pin of $name, the wires of its nets are routed again"
    }
  }
  # the way of the earlier rounds: every signal wire routed again from the kept guides
  utl::warn FLW 972 "pin access still missing after six attempts, every signal wire is routed again"
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$args
}

# Read back from the database, a wire that ends on a met1 pin away from its access points
# counts as a pin connection. Where a boundary of the router's first three passes (windows
# of 7 gcells at offsets 0, -2 and -5) separates that end from every access point, the route
# stops with DRT-1231. Nets with a met1 pin across such a boundary are routed again whole.
proc ::wqm_boundary_nets { } {
  set block [ord::get_db_block]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  set metal [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      set mterm [$iterm getMTerm]
      if { ![dict exists $metal $mterm] } {
        set found 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if { $layer ne "NULL" && [$layer getName] eq "met1" } {
              set found 1
            }
          }
        }
        dict set metal $mterm $found
      }
      if { ![dict get $metal $mterm] } {
        continue
      }
      set box [$iterm getBBox]
      foreach {low high} [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        for {set line [expr { $low / $step + 1 }]} {$line * $step < $high} {incr line} {
          if { [lsearch {0 2 5} [expr { $line % 7 }]] >= 0 } {
            lappend nets $net
          }
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  utl::info FLW 977 "[llength $nets] unchanged nets with a met1 pin across a router window boundary"
  return $nets
}

# After a route stopped by DRT-1231, the router keeps the violation markers of the stopped
# attempt and reports them after every later pass, though the wires no longer have them.
# The written wires are checked afresh instead, and the nets in a violation on the routing
# layers are routed again, up to three times. Markers on li1 and mcon are left out, since
# they lie inside the cells and the flow's own route already leaves one on li1.
proc ::wqm_check_route { route_args } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/$::env(WQM_ECO_STEM)_check_drc.rpt
  foreach attempt {1 2 3 4} {
    drt::check_drc -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    set count 0
    set nets {}
    set sources {}
    foreach line [split $text "\n"] {
      regexp {srcs: (.*)$} $line -> sources
      if { [regexp {on Layer (\S+)} $line -> layer] && [lsearch {li1 mcon} $layer] < 0 } {
        incr count
        foreach source $sources {
          if { [string match net:* $source] } {
            lappend nets [string range $source 4 end]
          }
        }
      }
    }
    utl::info FLW 978 "check_drc: $count violations on the routing layers"
    if { $count == 0 } {
      return
    }
    if { $attempt == 4 } {
      break
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    ::wqm_route {*}$route_args
  }
  utl::error FLW 979 "$count violations remain on the routing layers ($report)"
}

# the cells as routed: master and location
proc ::wqm_snapshot { } {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Hold repair puts its delay cell beside the driver, so a far load hangs on the delay cell's
# weak output: the first round's hold buffers gave 0.98 ns of slew at ss that way. Each new
# delay cell moves to the centre of its loads, and the strong driver takes the long wire.
proc ::wqm_hold_buffers_to_loads { before } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] \
        || ![string match sky130_fd_sc_hd__dlygate* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set sinks [::wqm_sinks $net]
    if { $sinks eq {} } {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [::wqm_iterm_xy $iterm] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr { $sx / [llength $sinks] }]
    set cy [expr { $sy / [llength $sinks] }]
    lassign [$inst getLocation] x y
    if { abs($cx - $x) + abs($cy - $y) > 20 * $dbu } {
      $inst setLocation $cx $cy
      incr moved
    }
  }
  utl::info FLW 971 "$moved hold buffers moved to their loads"
}

# legalise the new and resized cells, route their nets again, repair antennas, fill and write
proc ::wqm_finish { before touched } {
  set block [ord::get_db_block]
  # Only new, moved and resized cells may move, or routed neighbours lose their pin access.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets changed: those of new, moved or resized cells, and those given
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  utl::info FLW 961 "[llength $touched] nets changed"
  global_route -end_incremental

  # only the changed nets and those of ::wqm_boundary_nets are routed again
  set routed [lsort -unique [concat $touched [::wqm_boundary_nets]]]
  foreach net $routed {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 980 "[llength $routed] nets routed again"

  set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(WQM_ECO_STEM)_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/$::env(WQM_ECO_STEM)_maze.log -verbose 1]
  ::wqm_route {*}$route_args

  # Rerouted long nets can break the antenna rule again, so repair and route until they do not.
  # With detailed routing as its source, repair wants one iteration a round (GRT-0121); three
  # rounds of five had left one net in the round before this one.
  foreach round {1 2 3 4 5} {
    if { ![check_antennas] } {
      break
    }
    repair_antennas -iterations 1 -ratio_margin 30
    ::wqm_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(WQM_ECO_STEM)_antennas.log
  ::wqm_check_route $route_args

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(WQM_ECO_OUT)/5_route.odb
}
