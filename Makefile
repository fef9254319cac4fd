# Dalhousie-BFM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
CONFIG := signoff/bfm.toml
BUILD := build

.PHONY: all check model-test cases cases-check bench bench-engines3 early-check signoff picture help

all: check

help:
	@echo "make check      model tests, bench, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make signoff    whole flow to GDS and a full sign-off run"
	@echo "make bench-engines3  testbench runs and the slot reuse case at three engines"

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# Regenerate the vectors and insist they match the committed ones
cases-check:
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -x README.rst tests/cases $(BUILD)/cases

# Function checks on the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The testbench runs and the slot reuse case at three engines, with the clock gate checker
bench-engines3:
	BENCH_OUT=$(BUILD)/bench-engines3 scripts/bench_engines.sh 3

include flow/flow.mk

check: model-test cases-check bench ci-scan early-check floorplan-check

# Whole sign-off from a clean checkout: the project's own post-layout scripts, the hand-off
# views, then the sign-off command's whole run
signoff: gds
	PLACE_ODB=$(FLOW_DIR)/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	SDC_FILE=constraints/func.sdc CORNER=SS openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl
	SDC_FILE=constraints/func.sdc CORNER=FF openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl
	openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	scripts/scan_shift_sim.sh
	scripts/xcheck.sh
	openroad -no_init -no_splash -exit scripts/risk_paths.tcl 2>&1 | tee $(FLOW_DIR)/risk_paths.txt; exit $${PIPESTATUS[0]}
	$(MAKE) views
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_ARGS)

# The routed layout picture committed under runs/, with the macros and units drawn over the
# wiring. It is kept under 300 kB, since the README shows it.
PICTURE_GDS ?= $(FLOW_DIR)/final.gds
PICTURE_ODB ?= $(FLOW_DIR)/final.odb
PICTURE_DIR := $(BUILD)/picture
PICTURE_MAX_BYTES ?= 300000

picture: $(PICTURE_GDS) $(PICTURE_ODB) flow/route_floorplan.tcl flow/route_image.py
	@mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_FLOORPLAN=$(PICTURE_DIR)/floorplan.txt \
	    openroad -no_init -no_splash -exit flow/route_floorplan.tcl
	$(KLAYOUT_PYTHON) flow/route_image.py $(PICTURE_GDS) $(PICTURE_DIR)/floorplan.txt $(PICTURE_DIR)/layout_routed.png
	@size=$$(stat -c %s $(PICTURE_DIR)/layout_routed.png); \
	if [ $$size -ge $(PICTURE_MAX_BYTES) ]; then \
	    echo "picture: ERROR the picture has $$size bytes, more than $(PICTURE_MAX_BYTES)"; exit 1; \
	fi; \
	echo "picture: $$size bytes"
	cp $(PICTURE_DIR)/layout_routed.png runs/layout_routed.png
