# Pangani-PRD floorplan settings

# Floorplan
export PRD_UTILIZATION = 45
export PRD_ASPECT = 1.25
export PRE_FLOORPLAN_TCL = $(PRD_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PRD_FLOW_DIR)/check_floorplan_stage.tcl
export MACRO_PLACEMENT_TCL = $(PRD_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(PRD_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(PRD_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PRD_FLOW_DIR)/check_supplies.tcl
export MACRO_PLACE_HALO = 10 10
export PRD_MACRO_HALO = $(firstword $(MACRO_PLACE_HALO))

# Pin edges
export PRD_PINS_WEST = s_axis_* clk_stream rst_stream_n
export PRD_PINS_EAST = rpt_* reg_* clk_reg rst_reg_n
export PRD_PINS_SOUTH = clk_core rst_core_n scan_en test_mode scan_in* scan_out*
