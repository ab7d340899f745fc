# Pangani-PRD global route settings

source $::env(PRD_FLOW_DIR)/padding.tcl

# Read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(PRD_FLOW_SDC)

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1

# Repair slew on the global routes to the 0.5 ns limit itself. With a 25% margin
# the 0.375 ns target at ss is out of reach for an a2111oi_1 driving even one
# clkbuf_1, and the repair then stacked repeaters at one point without end.
# The ECO repairs the extracted slews.
set ::env(CAP_MARGIN) 20
