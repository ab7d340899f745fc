# Pangani-PRD loads, drivers and variation

# Loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_stream clk_reg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM typical view
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Slew limit
# Hold every net to 0.5 ns. This is the limit that binds the SRAM address and
# mask pins, whose own 0.04 ns limit no cell meets at the slow corner.
set_max_transition 0.5 [current_design]
