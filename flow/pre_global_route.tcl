source $::env(WQM_FLOW)/tie_padding.tcl

# Adjustments of the global router, set here rather than for the whole flow because the
# placer reads them too and would inflate the cells. At 0.35 on met2, run full-1.1g stopped
# after 60 rounds with one count-bus net pushed over the edge of lead_b1_k0 (13 gcells of no
# capacity), since the vertical tracks at the mouth of the channel beside it were full; 0.30
# gives each gcell there about one more met2 track.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The stock 30 rounds of congestion repair stopped with two gcells one track over in the strip
# north of the north macro row (3,277 overflowing gcells after 5 rounds, 64 after 10, 2 after
# 30), still falling, so the router takes up to 60.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"

# Repair after global routing keeps 0.5 ns of setup in hand. The histogram's count buses
# each reach four SRAMs across 2 mm of the die, and the antenna diodes that the hook after
# routing puts on their SRAM inputs took 0.2 to 0.5 ns from them. Timing repair cannot run
# after that repair here, since it stops on EST-0104 (inconsistent parasitics state).
set ::env(SETUP_SLACK_MARGIN) 0.5

# The repair of slew and capacitance here keeps 20% in hand too. Routed wires came out longer
# than their estimate here, and an SRAM output then drove 31.2 fF against its 27.56 fF.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# The tree builder gives the root net of each branch a non-default rule, and with them the
# incremental routing after repair stopped on GRT-0183 (heap underflow on
# clknet_0_u_apb.g_weight[7].u_gate.gclk). The clock nets route with the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 950 "non-default rule taken off $cleared clock nets"
