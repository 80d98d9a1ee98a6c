source $::env(WQM_FLOW)/tie_padding.tcl

# Lower adjustments than the stock 0.2 everywhere, set here rather than for the whole flow
# because the placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
