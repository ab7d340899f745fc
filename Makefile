# Pangani-PRD

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR = /tmp
PYTHON ?= python3
RESULTS = build/flow/results/sky130hd/pangani_prd/base

.PHONY: synth floorplan place check-floorplan early clean views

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
