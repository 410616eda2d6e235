# ORFS stages of eam_chip, run from the project's root

FLOW_CORES   ?= 4
FLOW_RESULTS  = build/flow/results/ihp-sg13g2/eam_chip/base
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=$(FLOW_CORES)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,pad_ring.tcl tracks.tcl routing_layers.tcl \
                      scan_replace.tcl macro_place.tcl rows.tcl pdn.tcl)
PLACE_SCRIPTS     = flow/scripts/scan_stitch.tcl

.PHONY: synth floorplan place place-repaired

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/1_synth.odb: $(wildcard rtl/*.sv) flow/sdc/eam_chip.sdc flow/config.mk
	$(FLOW_MAKE) synth

# The core and die follow the synthesised area, so they are sized between
# synthesis and the floorplan.
build/flow/floorplan_size.mk: $(FLOW_RESULTS)/1_synth.odb flow/scripts/floorplan_size.tcl
	RESULTS_DIR=$(FLOW_RESULTS) openroad -exit -no_splash -log build/flow/floorplan_size.log \
	  flow/scripts/floorplan_size.tcl

$(FLOW_RESULTS)/2_floorplan.odb: build/flow/floorplan_size.mk $(FLOORPLAN_SCRIPTS) flow/config.mk
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place

# Setup repair on the placed database, to judge placed timing before the
# clock tree. The clock tree stage starts from 3_place.odb, not from this.
place-repaired: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) place_repair_timing
