# Pangani-PRD functional clocks

create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_stream -period 32.552 [get_ports clk_stream]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.977 [get_clocks clk_stream]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]
