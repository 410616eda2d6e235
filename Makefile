# Nowcast-EAM build and checks

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
CONFIG := signoff/eam_chip.toml
PYTHON ?= python3

.PHONY: all cases lint bench bench-mutants xcheck ci early check-floorplan check-scan-shift picture signoff clean \
        checks check-keepout check-macro-slack check-em check-macro-antenna

NUM_CORES ?= 8

all: place

# Test inputs written by the model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINMISSING -Wno-TIMESCALEMOD \
	  $$($(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") --top-module eam_chip \
	  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v -DFUNCTIONAL -Wno-fatal

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# The bench's checks with mutants and coverage, as CI runs them
bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/mutants

xcheck:
	checks/xcheck.sh

include flow/flow.mk
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
SIGNOFF_FULL := $(BUILD)/signoff/full

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_ODB)
	openroad -exit -no_init -no_splash checks/floorplan_check.tcl

# Scan shift and capture through every chain of the routed netlist (a .v or
# an .odb). SCAN_NETLIST=$(PLACED_ODB) runs it on the placed database.
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v

check-scan-shift:
	$(PYTHON) checks/scan_shift.py $(SCAN_NETLIST) --out $(BUILD)/scan_shift

# Small picture of the routed chip for the README: SRAMs, each unit's cells,
# the pad ring and the keep-out
picture: $(FINAL_ODB)
	klayout -zz -r flow/scripts/placement_picture.py -rd def_file=$(FLOW_RESULTS)/6_final.def -rd png_file=runs/routed.png

# The set that CI runs on every landing
ci: bench-mutants xcheck place early check-floorplan

# The whole sign-off: the chip from RTL to filled GDS and its hand-off
# views, the sign-off command, then the project's own checks, each of which
# runs even when another fails
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_ARGS ?=
signoff: handoff
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL); status=$$?; \
	  $(MAKE) -k checks check-scan-shift xcheck || status=1; \
	  exit $$status

# Targets that signoff does not measure, on the final database and the
# parasitics and currents of the full run

check-keepout:
	CHECK_DESIGN=$(FINAL_ODB) openroad -exit -no_init -no_splash checks/keepout_routed.tcl

check-macro-slack:
	CHECK_DESIGN=$(FINAL_ODB) CHECK_SPEF=$(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) checks/macro_slack.tcl

check-em:
	openroad -python -exit checks/em_check.py $(SIGNOFF_FULL)/ir $(FINAL_ODB)

# sign-off's antenna check leaves out the wiring inside the SRAMs
check-macro-antenna:
	CHECK_DESIGN=$(FINAL_ODB) CHECK_OUT=$(BUILD)/macro_antenna openroad -exit -no_init -no_splash checks/macro_antenna.tcl

# Each check runs even when an earlier one fails.
checks:
	$(MAKE) -k check-keepout check-macro-slack check-em check-macro-antenna

clean:
	rm -rf $(BUILD)/*
