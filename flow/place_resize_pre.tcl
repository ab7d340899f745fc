# Pangani-PRD placement repair settings

source $::env(PRD_FLOW_DIR)/padding.tcl

# Let test mode switch during repair, so that its port net is buffered like any
# other. Held by case analysis it was never repaired, and sign-off saw 3.2 ns of
# slew across the reset bypasses.
unset_case_analysis [get_ports test_mode]
