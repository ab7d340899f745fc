# Pangani-PRD synthesis settings

# Mapping
export SYNTH_SCRIPT = $(PRD_FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export PRD_CLOCK_GATE_MIN_FLOPS = 4
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
