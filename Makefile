# Pangani-PRD

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR = /tmp
PYTHON ?= python3
RESULTS = build/flow/results/sky130hd/pangani_prd/base

.PHONY: ci model-test unit-test function synth floorplan place check-floorplan early clean views

# Checks that every landing runs
ci: model-test unit-test function place check-floorplan early

model-test:
	$(PYTHON) tests/model/test_model.py

unit-test:
	$(PYTHON) tests/unit/run_transform.py

function:
	signoff run signoff/pangani_prd.toml --only lock,design,bench,mutants -j 8 \
	  --out build/signoff/function

views:
	$(PYTHON) flow/views.py --out build/flow/views

synth floorplan place: views
	$(PYTHON) flow/stage.py $@

check-floorplan: place
	openroad -python -exit -no_splash tests/flow/check_floorplan.py \
	  $(RESULTS) flow/config.mk

early: place
	signoff run signoff/pangani_prd.toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects \
	  build/flow/stamps build/flow/views
