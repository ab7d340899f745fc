# Pangani-PRD

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR = /tmp
PYTHON ?= python3
RESULTS = build/flow/results/sky130hd/pangani_prd/base
REPORTS = build/flow/reports/sky130hd/pangani_prd/base
STAGES = synth floorplan place cts grt route eco antenna finish

.PHONY: ci model-test unit-test function check-tests check-floorplan early clean views \
        $(STAGES) signoff checks handoff

# Checks that every landing runs
ci: model-test unit-test check-tests function place check-floorplan early

model-test:
	$(PYTHON) tests/model/test_model.py

unit-test:
	$(PYTHON) tests/unit/run_transform.py

function:
	signoff run signoff/pangani_prd.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out build/signoff/function

# Flow stages, each rerun only when the content of its inputs changes
views:
	$(PYTHON) flow/views.py --out build/flow/views

$(STAGES): views
	$(PYTHON) flow/stage.py $@

check-floorplan: place
	openroad -python -exit -no_splash tests/flow/check_floorplan.py \
	  $(RESULTS) flow/config.mk

early: place
	signoff run signoff/pangani_prd.toml --early $(RESULTS)/3_place.odb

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
	$(PYTHON) checks/clock_tree.py $(RESULTS)/6_final.odb constraints/func.sdc --spef $(RESULTS)/6_final.spef \
	  --work $(CHECKS)/clock_tree --json $(CHECKS)/clock_tree.json
	$(PYTHON) checks/idle_power.py $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef --busy-ns 30000 \
	  --work $(CHECKS)/idle_power --json $(CHECKS)/idle_power.json

# Each own check, shown failing on bad inputs
check-tests: place
	$(PYTHON) tests/checks/test_scan_flush.py $(RESULTS)/3_place.odb $(REPORTS)/prd_scan_chains.txt
	$(PYTHON) tests/checks/test_reset_four_state.py $(RESULTS)/1_2_yosys.v
	$(PYTHON) tests/checks/test_metrics_outline.py
	$(PYTHON) tests/checks/test_metrics_gated_flops.py
	$(PYTHON) tests/checks/test_metrics_read_to_lane.py
	$(PYTHON) tests/checks/test_metrics_clock_tree.py
	$(PYTHON) tests/checks/test_metrics_idle_power.py $(RESULTS)/3_place.odb --quick

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: finish
	$(PYTHON) flow/handoff.py

clean:
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects \
	  build/flow/stamps build/flow/views build/handoff
