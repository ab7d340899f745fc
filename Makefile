# Pangani-PRD

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
export TMPDIR = /tmp
PYTHON ?= python3
RESULTS = build/flow/results/sky130hd/pangani_prd/base
REPORTS = build/flow/reports/sky130hd/pangani_prd/base
STAGES = synth floorplan gp place cts grt route eco antenna skew slew finish

.PHONY: ci ci-flow ci-function model-test unit-test function check-tests check-tests-rtl check-tests-synth \
        check-tests-placed check-floorplan early clean views $(STAGES) signoff checks handoff

# Threads of the flow and of the function checks
NUM_CORES ?= 8
export NUM_CORES
FUNCTION_CORES ?= 8

# Placed database of the CI checks: global placement, or detailed with PLACED_STAGE=place
PLACED_STAGE ?= gp
PLACED_ODB_gp = 3_3_place_gp.odb
PLACED_ODB_place = 3_place.odb
PLACED = $(RESULTS)/$(PLACED_ODB_$(PLACED_STAGE))

# Checks that every landing runs: the function checks beside the flow through global placement.
# The flow gets only a few threads, because most of global placement is timing repair on one thread.
# Up to three short tests run beside the two lanes.
CI_CORES ?= 8
CI_FLOW_CORES ?= 3
ci:
	$(MAKE) -j5 ci-function ci-flow

ci-function:
	$(MAKE) model-test unit-test check-tests-rtl function \
	  FUNCTION_CORES=$$(( $(CI_CORES) > $(CI_FLOW_CORES) ? $(CI_CORES) - $(CI_FLOW_CORES) : 1 ))

ci-flow:
	$(MAKE) check-floorplan early check-tests-synth check-tests-placed PLACED_STAGE=gp NUM_CORES=$(CI_FLOW_CORES)

model-test:
	$(PYTHON) tests/model/test_model.py

unit-test:
	$(PYTHON) tests/unit/run_transform.py

function:
	signoff run signoff/pangani_prd.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) \
	  --out build/signoff/function

# Flow stages, each rerun only when the content of its inputs changes
views:
	$(PYTHON) flow/views.py --out build/flow/views

$(STAGES): views
	$(PYTHON) flow/stage.py $@

# Stage order, so that one make run takes each stage once
floorplan: synth
gp: floorplan
place: gp
cts: place
grt: cts
route: grt
eco: route
antenna: eco
skew: antenna
slew: skew
finish: slew

check-floorplan: $(PLACED_STAGE)
	openroad -python -exit -no_splash tests/flow/check_floorplan.py \
	  $(RESULTS) flow/config.mk $(PLACED) $(if $(filter gp,$(PLACED_STAGE)),--global-placement)

early: $(PLACED_STAGE)
	signoff run signoff/pangani_prd.toml --early $(PLACED) -j $(NUM_CORES)

# Full sign-off from a clean checkout: layout, the sign-off run and the project's own checks
signoff: finish
	signoff run signoff/pangani_prd.toml --out build/signoff/pangani_prd
	$(MAKE) checks

# The project's own checks on the final layout
CHECKS = build/checks
checks: finish
	mkdir -p $(CHECKS)
	$(PYTHON) checks/scan_flush.py $(RESULTS)/6_final.odb $(REPORTS)/prd_scan_chains.txt
	$(PYTHON) checks/reset_four_state.py --rtl $(RESULTS)/6_final.v
	$(PYTHON) checks/outline.py $(RESULTS)/2_floorplan.odb $(RESULTS)/6_final.odb --json $(CHECKS)/outline.json
	$(PYTHON) checks/gated_flops.py $(RESULTS)/6_final.odb --json $(CHECKS)/gated_flops.json
	$(PYTHON) checks/read_to_lane.py --work $(CHECKS)/read_to_lane --json $(CHECKS)/read_to_lane.json
	$(PYTHON) checks/unit_enables.py --work $(CHECKS)/unit_enables --json $(CHECKS)/unit_enables.json
	$(PYTHON) checks/clock_tree.py $(RESULTS)/6_final.odb constraints/func.sdc --spef $(RESULTS)/6_final.spef \
	  --work $(CHECKS)/clock_tree --json $(CHECKS)/clock_tree.json
	$(PYTHON) checks/clock_tree.py $(RESULTS)/6_final.odb constraints/func.sdc --spef $(RESULTS)/6_final.spef \
	  --clock clk_reg --work $(CHECKS)/clock_tree_reg --json $(CHECKS)/clock_tree_reg.json
	$(PYTHON) checks/idle_power.py $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef \
	  --work $(CHECKS)/idle_power --json $(CHECKS)/idle_power.json
	$(PYTHON) flow/pin_map.py $(RESULTS)/6_final.odb --compare flow/pins_release_1_0.csv \
	  --pins $(CHECKS)/pin_map.rst --macros $(CHECKS)/pin_map.macros.rst

# Each own check, shown failing on bad inputs
check-tests: check-tests-rtl check-tests-synth check-tests-placed

check-tests-rtl:
	$(PYTHON) tests/checks/test_metrics_gated_flops.py
	$(PYTHON) tests/checks/test_metrics_read_to_lane.py
	$(PYTHON) tests/checks/test_unit_enables.py

check-tests-synth: synth
	$(PYTHON) tests/checks/test_reset_four_state.py $(RESULTS)/1_2_yosys.v

check-tests-placed: $(PLACED_STAGE)
	$(PYTHON) tests/checks/test_scan_flush.py $(PLACED) $(REPORTS)/prd_scan_chains.txt
	$(PYTHON) tests/checks/test_metrics_outline.py $(PLACED)
	$(PYTHON) tests/checks/test_metrics_clock_tree.py $(PLACED)
	$(PYTHON) tests/checks/test_metrics_idle_power.py $(PLACED) --quick
	$(PYTHON) tests/flow/test_read_path_slack.py $(PLACED) --work build/tests/read_path_slack

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: finish
	$(PYTHON) flow/handoff.py

# Read each hand-off view back with the tool that takes it at chip level
.PHONY: handoff-check pin-map pin-compare
handoff-check: handoff
	$(PYTHON) flow/handoff_readback.py --views build/handoff --work build/handoff_readback
	$(PYTHON) tests/flow/test_handoff_readback.py --views build/handoff

# Pin map and macro positions of the final layout, which the documents include
pin-map: finish
	$(PYTHON) flow/pin_map.py $(RESULTS)/6_final.odb

# Every signal pin of the final layout against release 1.0's positions; lists each pin that moved
pin-compare: finish
	mkdir -p build/pin_compare
	$(PYTHON) flow/pin_map.py $(RESULTS)/6_final.odb --compare flow/pins_release_1_0.csv \
	  --pins build/pin_compare/pin_map.rst --macros build/pin_compare/pin_map.macros.rst

clean:
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects \
	  build/flow/stamps build/flow/views build/handoff
