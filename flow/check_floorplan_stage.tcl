# Pangani-PRD checks after floorplan initialization

source $::env(PRD_FLOW_DIR)/procs.tcl
prd_check_sdc_matches $::env(RESULTS_DIR)/1_synth.sdc
prd_check_constrained
