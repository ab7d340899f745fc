# Pangani-PRD flow settings

export PRD_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PRD_FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
VIEWS_DIR = $(BUILD_DIR)/views
PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

# Design
export PLATFORM = sky130hd
export DESIGN_NAME = pangani_prd
export DESIGN_NICKNAME = pangani_prd
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PRD_FLOW_DIR)/pangani_prd.sdc
export PRD_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export NUM_CORES ?= 8
export OR_SEED = 2718

# SRAM views: run-time copies from flow/views.py
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Corners: setup at ss 1.60 V 100 C, hold at ss and ff; the SRAM has a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(PRD_FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export PRD_CLOCK_GATE_MIN_FLOPS = 4
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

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

# Pin edges
export PRD_PINS_WEST = s_axis_* clk_stream rst_stream_n
export PRD_PINS_EAST = rpt_* reg_* clk_reg rst_reg_n
export PRD_PINS_SOUTH = clk_core rst_core_n scan_en test_mode scan_in* scan_out*

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRD_FLOW_DIR)/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(PRD_FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(PRD_FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PRD_FLOW_DIR)/check_place_stage.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
