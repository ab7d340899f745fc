# Pangani-PRD global route settings

source $::env(PRD_FLOW_DIR)/padding.tcl

# Read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(PRD_FLOW_SDC)

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
