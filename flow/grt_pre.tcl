# Pangani-PRD global route settings

source $::env(PRD_FLOW_DIR)/padding.tcl

# Read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(PRD_FLOW_SDC)

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1

# Repair slew and capacitance on the global routes with a margin, because the
# extracted wires at the slow corner came out longer than the routes' estimate
# (SRAM address pins at 0.62 ns against 0.5 after a repair without margin)
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 20
