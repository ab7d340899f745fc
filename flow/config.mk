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
export SKIP_REPORT_METRICS = 1

# SRAM views: run-time copies from flow/views.py
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Corners: setup at ss 1.60 V 100 C, hold at ss and ff; the SRAM has a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Wire model fitted to extracted wires at ss (flow/wire_rc.py); the platform's
# met1 model took 11% less capacitance and half the resistance
export LAYER_PARASITICS_FILE = $(PRD_FLOW_DIR)/wire_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Stage settings
include $(PRD_FLOW_DIR)/synth.mk
include $(PRD_FLOW_DIR)/floorplan.mk
include $(PRD_FLOW_DIR)/place.mk
include $(PRD_FLOW_DIR)/cts.mk
include $(PRD_FLOW_DIR)/route.mk
include $(PRD_FLOW_DIR)/finish.mk
