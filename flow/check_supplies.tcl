# Pangani-PRD checks after the power grid

source $::env(PRD_FLOW_DIR)/procs.tcl
prd_check_macros
prd_check_supplies
