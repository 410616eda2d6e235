# Nowcast-EAM build and checks

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
CONFIG := signoff/eam_chip.toml
PYTHON ?= python3

.PHONY: all cases lint bench bench-mutants xcheck ci early check-floorplan picture signoff clean

NUM_CORES ?= 8

all: place

# Test inputs written by the model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  $$($(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") --top-module eam_chip \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# The bench's checks with mutants, as CI runs them
bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/mutants

xcheck:
	checks/xcheck.sh

include flow/flow.mk
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_ODB)
	openroad -exit -no_init -no_splash checks/floorplan_check.tcl

# Small picture of the placed layout for the README
picture: $(PLACED_ODB)
	echo "read_db $(PLACED_ODB); write_def $(BUILD)/flow/placed.def" > $(BUILD)/flow/write_def.tcl
	openroad -exit -no_init -no_splash $(BUILD)/flow/write_def.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(BUILD)/flow/placed.def -rd png_file=runs/placed.png

# The set that CI runs on every landing
ci: bench-mutants xcheck place early check-floorplan

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
