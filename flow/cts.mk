# Pangani-PRD clock tree settings

# Clock tree
export PRD_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PRD_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PRD_FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.1
