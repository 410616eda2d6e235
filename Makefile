# Nowcast-EAM build and checks

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
CONFIG := signoff/eam_chip.toml
PYTHON ?= python3

.PHONY: all cases lint bench xcheck ci early check-floorplan signoff clean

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

xcheck:
	checks/xcheck.sh

include flow/flow.mk

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_ODB)
	openroad -exit -no_init checks/floorplan_check.tcl

# The set that CI runs on every landing
ci: bench xcheck place early check-floorplan

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
