source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WQM_REPORT_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# one corner a session, so that each figure is that corner's alone
set corner $::env(CORNERS)
if { [env_var_exists_and_non_empty WQM_REPORT_SPEF] } {
  read_spef $::env(WQM_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if { ($pin eq "CLK" && [string match sky130_fd_sc_hd__*df* [$master getName]]) \
        || ($pin eq "GATE_N" && [string match sky130_fd_sc_hd__dlx* [$master getName]]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_of { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# a mode a session too, since OpenSTA can't replace some of the port constraints
set mode $::env(WQM_REPORT_MODE)
read_sdc $::env(WQM_CONSTRAINTS)/wqm_$mode.sdc

# leaf nets: span and worst clock pin slew
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set pins [register_clock_pins $net]
  if { $pins eq {} } {
    continue
  }
  set xs {}
  set ys {}
  set worst 0.0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    set worst [expr { max($worst, [get_property [pin_of $iterm] slew_max]) }]
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  lappend leaves [list [$net getName] [llength $pins] $span $worst]
}
set slow {}
foreach leaf $leaves {
  if { [lindex $leaf 3] > 0.20 } {
    lappend slow $leaf
  }
}
set widest [lindex [lsort -real -decreasing -index 2 $leaves] 0]
set slowest [lindex [lsort -real -decreasing -index 3 $leaves] 0]
puts [format "tree: %s %s %d leaf nets, widest %s %.0f um, slowest %s %.3f ns, %d over 0.20 ns" $corner $mode \
  [llength $leaves] [lindex $widest 0] [lindex $widest 2] [lindex $slowest 0] [lindex $slowest 3] [llength $slow]]
foreach leaf [lsort -real -decreasing -index 3 $slow] {
  puts [format "tree: slow leaf %s, %d pins, %.0f um, %.3f ns" {*}$leaf]
}

# insertion delay by clock and mode
proc branch_figures { label } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [string match sky130_fd_sc_hd__*df* [$master getName]] } {
      set pin [get_pins [$inst getName]/CLK]
      set kind registers
    } elseif { [$master isBlock] } {
      foreach name {clk0 clk1} {
        set pin [get_pins [$inst getName]/$name]
        set clocks [get_property $pin clocks]
        if { $clocks ne "" } {
          dict lappend groups "[get_property [lindex $clocks 0] name] $name" [get_property $pin arrival_max_rise]
        }
      }
      continue
    } else {
      continue
    }
    set clocks [get_property $pin clocks]
    if { $clocks eq "" } {
      continue
    }
    set clock [get_property [lindex $clocks 0] name]
    dict lappend groups "$clock $kind" [get_property $pin arrival_max_rise]
  }
  dict for {group values} $groups {
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    puts [format "tree: %s %-16s %5d pins, insertion %.3f ns mean, %.3f to %.3f" $label $group \
      [llength $values] [expr { $sum / [llength $values] }] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}

branch_figures "$corner $mode"

# SRAM clock pins against the registers that they talk to: clk0 against those that drive its
# write port, clk1 against those that capture its read data
proc cone { iterms forward } {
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

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set line [format "tree: %s %s sram %s" $corner $mode [$inst getName]]
  foreach pin {clk0 clk1} pattern {{^(din0|addr0|wmask0|csb0|web0)} {^dout1}} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [regexp $pattern [[$iterm getMTerm] getName]] } {
        lappend pins $iterm
      }
    }
    set sum 0.0
    set registers [cone $pins [expr { $pin eq "clk1" }]]
    foreach register $registers {
      set sum [expr { $sum + [get_property [pin_of [$register findITerm CLK]] arrival_max_rise] }]
    }
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    set mean [expr { [llength $registers] ? $sum / [llength $registers] : 0.0 }]
    append line [format ", %s %.3f ns, %+.3f from %d registers" $pin $arrival [expr { $arrival - $mean }] [llength $registers]]
  }
  puts $line
}

# SRAM inputs: the worst slew of the signal and clock pins, and the worst setup and hold slack
# of the SRAM checks
set worst_slew [dict create signal {0.0 none} clock {0.0 none}]
set sram_inputs {}
foreach pin [get_pins {*.u_macro/*}] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set kind [expr { [regexp {/clk[01]$} [get_full_name $pin]] ? "clock" : "signal" }]
  set slew [get_property $pin slew_max]
  if { $slew > [lindex [dict get $worst_slew $kind] 0] } {
    dict set worst_slew $kind [list $slew [get_full_name $pin]]
  }
  if { $kind eq "signal" } {
    lappend sram_inputs $pin
  }
}
set line [format "tree: %s %s sram inputs" $corner $mode]
dict for {kind worst} $worst_slew {
  append line [format ", %s slew %.3f ns at %s" $kind {*}$worst]
}
foreach side {max min} check {setup hold} {
  set path [lindex [find_timing_paths -to $sram_inputs -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    error "no $check path reaches an SRAM input"
  }
  append line [format ", %s %+.3f ns at %s" $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts $line

# the tree builder's delay buffers, and the longest run of them in series
set delay_buffers 0
set longest 0
foreach inst [$block getInsts] {
  if { ![regexp {^delaybuf_\d+} [$inst getName]] } {
    continue
  }
  incr delay_buffers
  set length 1
  set current $inst
  while { 1 } {
    set driver NULL
    foreach iterm [[[$current findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^delaybuf_\d+} [$driver getName]] } {
      break
    }
    set current $driver
    incr length
  }
  set longest [expr { max($longest, $length) }]
}
puts [format "tree: %s %s %d delay buffers, at most %d in series" $corner $mode $delay_buffers $longest]
