# clock tree
export PRE_CTS_TCL = $(WQM_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WQM_FLOW)/post_cts.tcl
# The clock gates go on a tree of their own (macro clustering) in groups of up to 10 within
# 150 um, where the stock 4 within 960 um hung gates far apart on one leaf wire. Registers
# cluster by 24 within 60 um on clkbuf_8 or clkbuf_16 leaves. The builder's dummy loads,
# which only even out the load of one level, are left out, since the latency balancer
# evens out arrivals anyway.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
	-macro_clustering_size 10 -macro_clustering_max_diameter 150 \
	-sink_clustering_size 24 -sink_clustering_max_diameter 60 -dont_use_dummy_load
# Release-1 repaired hold with 0.15 ns in hand after routing and kept only 0.016 ns at ff
# once sign-off extracted the rerouted layout, so the tree and global-route repairs keep
# the same margin.
export HOLD_SLACK_MARGIN = 0.15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(WQM_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(WQM_FLOW)/post_global_route.tcl

# The hook repairs antennas with a ratio margin, so the stock repair without one is skipped.
export SKIP_ANTENNA_REPAIR = 1

# finishing, apart so that its changes leave the routed database be
include $(WQM_FLOW)/finish.mk
