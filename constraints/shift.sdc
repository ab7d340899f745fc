# Pangani-PRD scan shift mode

# Clocks: the tester drives every clock port at 20 MHz
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_stream -period 50.0 [get_ports clk_stream]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Shift with every clock gate open and every reset synchronizer bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds every reset released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_stream_n rst_reg_n}]

set constraints [file dirname [info script]]
source [file join $constraints environment.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints crossings.sdc]
