# Pangani-PRD placement settings

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRD_FLOW_DIR)/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(PRD_FLOW_DIR)/pins.tcl
# Every signal pin where release 1.0 had it (flow/pin_positions.py)
export PRD_PIN_POSITIONS = $(PRD_FLOW_DIR)/pins_release_1_0.csv
export PRE_DETAIL_PLACE_TCL = $(PRD_FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PRD_FLOW_DIR)/check_place_stage.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export POST_GLOBAL_PLACE_TCL = $(PRD_FLOW_DIR)/place_gp_post.tcl
export PRE_RESIZE_TCL = $(PRD_FLOW_DIR)/place_resize_pre.tcl
export POST_RESIZE_TCL = $(PRD_FLOW_DIR)/place_resize_post.tcl
