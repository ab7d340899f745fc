# Pangani-PRD routing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PRD_FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PRD_FLOW_DIR)/grt_post.tcl
