# Pangani-PRD flow constraints

set constraints $::env(PRD_CONSTRAINTS_DIR)
source [file join $constraints clocks.sdc]
source [file join $constraints environment.sdc]
source [file join $constraints interfaces.sdc]

# Test inputs
# Leave scan enable free, unlike the functional mode, so that the shift paths
# get hold repair too. The tester switches it with the clocks stopped, so it gets
# only 1 ns of budget on clk_core. With the 5 ns of a scan port, its buffer tree
# across the die (about 4 ns at ss) broke the crossing bounds into the other domains.
set tester [at_mean_arrival clk_core]
set_input_delay {*}$tester -max 1.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]
# Hold test mode low as in the functional mode. Free, it would only time false
# paths through the reset bypasses, such as test_mode to reg_ack through core_ready,
# and shift holds every reset by case analysis.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
