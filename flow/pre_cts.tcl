source $::env(WQM_FLOW)/tie_padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# port buffers
# Every port that switches gets a buffer beside its pin. Placement buffers most of them, but
# not the clock ports, scan_mode under case analysis, or the scan outputs stitched after it.
# The clock ports get a buf_16, since their port model is a buf_2 that cannot drive the wire
# to the root of the tree, and a clkbuf would make the tree builder skip the net.
proc ::wqm_is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set x [expr { min(max($x, [$core xMin] / $dbu + 8), [$core xMax] / $dbu - 8) }]
  set y [expr { min(max($y, [$core yMin] / $dbu + 8), [$core yMax] / $dbu - 8) }]
  set buffer_name "[regsub -all {[][]} $name _]port_buffer"
  if { [$bterm getIoType] eq "INPUT" } {
    if { [llength $iterms] == 1 && [::wqm_is_buffer [[lindex $iterms 0] getInst]] } {
      continue
    }
    set master [expr { $name in {clk_ch pclk} ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_4" }]
    insert_buffer -buffer_cell $master -net [$net getName] -location [list $x $y] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
  } else {
    if { [llength $iterms] == 1 && [::wqm_is_buffer [[lindex $iterms 0] getInst]] } {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] -load_pins [get_ports $name] \
      -location [list $x $y] -buffer_name $buffer_name
  }
  utl::info FLW 929 "$name buffered beside its pin"
}

# clock gates
# The wrapper's sdlclkp_1 gave its gated branch 2 ns of slew at the slow corner.
set strong [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set upsized 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1" } {
    $inst swapMaster $strong
    incr upsized
  }
}
utl::info FLW 930 "$upsized clock gates upsized to sdlclkp_4"

# test clock mux
# Placement left the mux beside the pclk pin, 470 um from the pclk logic, and its mux2_1
# drove that wire to the root of the pclk tree with 4 ns of slew at ss. It moves to the
# middle of the pins that it clocks and takes the strongest drive.
set mux [$block findInst u_pclk_mux.u_cell]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if { [$iterm getInst] ne $mux } {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
}
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
$mux setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
utl::info FLW 928 [format "test clock mux moved to %.1f %.1f um beside its %d clock pins" \
  [expr { $sum_x / $count / double($dbu) }] [expr { $sum_y / $count / double($dbu) }] $count]

# clock pins that join the tree after it is built
# The tree builder takes the SRAM clock pins and the test clock mux as macros and pads
# their branches with delay buffers from its own estimate, which left the SRAMs 1.2 ns
# ahead of the flip-flops that write them and the pclk logic 3 ns late in mode shift.
# These pins are joined to the built register tree in post_cts.tcl instead.
set ::wqm_detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set pins {clk0 clk1}
  } elseif { [string match u_pclk_mux.* [$inst getName]] } {
    set pins {A1}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend ::wqm_detached [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "[llength $::wqm_detached] clock pins held back from the tree builder"

# deep gated branches
# A gate with gates behind it, more than 64 registers, or registers spread over more than
# 600 um needs a branch far deeper than the rest, and the tree builder would pad every other
# branch to it with delay buffers. Such a gate is held back too. Its branch is built here, a
# clkbuf_16 for each cluster of registers within ::wqm_leaf_um and, where the leaves spread,
# a clkbuf_16 for each cluster of leaves within ::wqm_branch_um. post_cts.tcl joins the gate
# to the tree at the arrival that puts its registers at the mean.
# A gate of port registers is held back as well. Hung on a leaf at the mean, the pause gate's
# 32 pause_sector registers ended a gate and a branch later, 1.0 ns after the mean at ss.
source $::env(WQM_FLOW)/clock_repair.tcl
source $::env(WQM_FLOW)/clock_trim.tcl
set port_registers {}
foreach inst [::wqm_port_registers {^(adc_sample|rec_|pause_)}] {
  lappend port_registers [$inst getName]
}
set ::wqm_leaf_um 50.0
set ::wqm_branch_um 250.0

proc ::wqm_is_gate { inst } {
  return [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]
}

proc ::wqm_buffer_group { net members name } {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [::wqm_iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
  $inst setPlacementStatus PLACED
  foreach iterm $members {
    $iterm connect $out
  }
  return $inst
}

set port_net [[[[lindex [[[$block findBTerm clk_ch] getNet] getITerms] 0] getInst] findITerm X] getNet]
set ::wqm_deep_gates {}
set deep_nets {}
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if { ![$iterm isInputSignal] || ![::wqm_is_gate $gate] } {
    continue
  }
  set inner {}
  set xs {}
  set ys {}
  set ports 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    } elseif { [::wqm_is_gate [$load getInst]] } {
      lappend inner [[[$load getInst] findITerm GCLK] getNet]
    } else {
      lassign [::wqm_iterm_xy $load] x y
      lappend xs $x
      lappend ys $y
      if { [[$load getInst] getName] in $port_registers } {
        incr ports
      }
    }
  }
  set span 0.0
  if { $xs ne {} } {
    set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  }
  if { $inner ne {} } {
    lappend deep_nets {*}$inner
  } elseif { [llength $xs] > 64 || $span > 600 || $ports > 0 } {
    lappend deep_nets [[$gate findITerm GCLK] getNet]
  } else {
    continue
  }
  lappend ::wqm_deep_gates [$gate getName]
  lappend ::wqm_detached [list [$gate getName] CLK [$port_net getName]]
  $iterm disconnect
  utl::info FLW 937 [format "%s held back, %d registers over %.0f um, %d of them on ports, %d gates behind it" \
    [$gate getName] [llength $xs] $span $ports [llength $inner]]
}

set deep_buffers 0
foreach net $deep_nets {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend registers $iterm
    }
  }
  set leaves {}
  foreach cluster [::wqm_clusters $registers [expr { $::wqm_leaf_um * $dbu }]] {
    set leaf [::wqm_buffer_group $net [lindex $cluster 1] clk_deep_leaf_$deep_buffers]
    lappend leaves [$leaf findITerm A]
    incr deep_buffers
  }
  set branches [::wqm_clusters $leaves [expr { $::wqm_branch_um * $dbu }]]
  if { [llength $leaves] > 6 || [llength $branches] > 1 } {
    foreach cluster $branches {
      ::wqm_buffer_group $net [lindex $cluster 1] clk_deep_branch_$deep_buffers
      incr deep_buffers
    }
  }
}
utl::info FLW 939 "[llength $::wqm_deep_gates] gates held back, [llength $deep_nets] deep branches built with $deep_buffers clock buffers"

detailed_placement
