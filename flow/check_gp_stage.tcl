# Pangani-PRD checks after global placement

source $::env(PRD_FLOW_DIR)/procs.tcl

# Check the placement constraints and their endpoints
prd_check_constrained
prd_check_sdc_matches $::env(RESULTS_DIR)/2_floorplan.sdc

# Check macros and supplies
prd_check_macros
global_connect
prd_check_supplies 0

# Check the names in each mode's constraints. Read them last, because each one
# replaces the flow's constraints for the rest of this step.
foreach mode {func shift} {
  prd_check_sdc_matches $::env(PRD_CONSTRAINTS_DIR)/$mode.sdc
}
