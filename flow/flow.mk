# ORFS stages of eam_chip, run from the project's root

FLOW_CORES   ?= 8
include flow/macros.mk
FLOW_RESULTS  = build/flow/results/ihp-sg13g2/eam_chip/base
FLOW_STAMPS   = build/flow/stamps
FLOW_MAKE     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=$(FLOW_CORES)
KIT_SCRIPTS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

SYNTH_INPUTS     = $(wildcard rtl/*.sv) flow/sdc/eam_chip.sdc flow/config.mk flow/macros.mk flow/synth.mk \
                   flow/adder_map.v
FLOORPLAN_INPUTS = flow/floorplan.mk $(addprefix flow/scripts/,floorplan_size.tcl pad_ring.tcl tracks.tcl \
                     routing_layers.tcl scan_replace.tcl macro_place.tcl rows.tcl pdn.tcl)
PLACE_INPUTS     = flow/place.mk flow/scripts/scan_stitch.tcl
CTS_INPUTS       = flow/cts.mk flow/scripts/cts_repair.tcl
ROUTE_INPUTS     = flow/route.mk $(addprefix flow/scripts/,grt_layers.tcl layer_adjust.tcl decap.tcl)
ECO_INPUTS       = $(addprefix flow/scripts/,eco.tcl eco_procs.tcl eco_extract.tcl eco_load.tcl layer_adjust.tcl) \
                   flow/sdc/eam_chip_func.sdc
ECO_HOLD_INPUTS  = $(addprefix flow/scripts/,eco_hold.tcl eco_procs.tcl eco_extract.tcl eco_load.tcl layer_adjust.tcl) \
                   flow/sdc/eam_chip_func.sdc
ECO_ANTENNA_INPUTS = $(addprefix flow/scripts/,eco_antenna.tcl eco_procs.tcl eco_load.tcl layer_adjust.tcl) \
                   flow/sdc/eam_chip_func.sdc
ECO_POST_INPUTS  = $(addprefix flow/scripts/,eco_post.tcl eco_procs.tcl pin_diodes.tcl eco_extract.tcl eco_load.tcl layer_adjust.tcl) \
                   flow/sdc/eam_chip_func.sdc
FINISH_INPUTS    = flow/finish.mk
# Scripts that single make targets run, stamped so that a fresh checkout's
# newer dates do not redo a stage whose scripts are unchanged
SIZE_INPUTS      = flow/scripts/floorplan_size.tcl
FILL_INPUTS      = flow/scripts/fill.py
HANDOFF_INPUTS   = flow/scripts/handoff_views.tcl flow/scripts/handoff_test.tcl

.PHONY: synth floorplan place place-repaired cts grt route eco eco-first final gds FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco-first: $(FLOW_RESULTS)/5_4_eco.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: build/out/eam_chip.gds

$(FLOW_STAMPS)/%.sha: FORCE
	flow/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)

# ORFS judges synthesis by dates alone, so its results go first.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	rm -f $(FLOW_RESULTS)/1_*
	$(FLOW_MAKE) synth

# The core and die follow the synthesised area, so they are sized between
# synthesis and the floorplan.
build/flow/floorplan_size.mk: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/size.sha
	RESULTS_DIR=$(FLOW_RESULTS) openroad -exit -no_splash -log build/flow/floorplan_size.log \
	  flow/scripts/floorplan_size.tcl

$(FLOW_RESULTS)/2_floorplan.odb: build/flow/floorplan_size.mk $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(FLOW_MAKE) do-place

# Setup repair on the placed database, to judge placed timing before the
# clock tree. The clock tree stage starts from 3_place.odb, not from this.
place-repaired: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) place_repair_timing

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The ECO stage repairs the routed database with extracted parasitics in
# two rounds. The first routes every signal net again but the untouched
# clock nets; the second repairs against the first's routed parasitics
# and routes every signal net again. Diodes for what the last route leaves
# over the antenna limit, and repairs of what it leaves over a slew or
# capacitance limit, follow as stages of their own.
FLOW_REPORTS = build/flow/reports/ihp-sg13g2/eam_chip/base

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.sha
	rm -f $(FLOW_REPORTS)/5_4_eco.rpt
	ECO_DESIGN=5_3_fillcell.odb ECO_REPORT=before \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before
	ECO_DESIGN=5_3_fillcell.odb $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	mv $(FLOW_RESULTS)/5_route.odb $@
	ECO_DESIGN=5_4_eco.odb ECO_REPORT=after \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after

$(FLOW_RESULTS)/5_5_eco_hold.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_STAMPS)/eco_hold.sha
	ECO_DESIGN=5_4_eco.odb $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold
	mv $(FLOW_RESULTS)/5_route.odb $@

# Diodes for any net that the second round's route leaves over the antenna
# limit, in rounds of their own
$(FLOW_RESULTS)/5_6_eco_antenna.odb: $(FLOW_RESULTS)/5_5_eco_hold.odb $(FLOW_STAMPS)/eco_antenna.sha
	ECO_DESIGN=5_5_eco_hold.odb $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_antenna.tcl RUN_LOG_NAME_STEM=5_6_eco_antenna
	mv $(FLOW_RESULTS)/5_route.odb $@

# Drivers and clock pins that the last routes left over their limits, by
# the routed database's own extraction
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_6_eco_antenna.odb $(FLOW_STAMPS)/eco_post.sha
	sed -i '/^final /d; /^routed /d' $(FLOW_REPORTS)/5_4_eco.rpt
	ECO_DESIGN=5_6_eco_antenna.odb ECO_REPORT=routed \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_routed
	ECO_DESIGN=5_6_eco_antenna.odb $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_post.tcl RUN_LOG_NAME_STEM=5_7_eco_post
	ECO_DESIGN=5_route.odb ECO_REPORT=final \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_final

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sha
	$(FLOW_MAKE) do-finish

# The die carries the kit's seal ring inside its edge, where the pad ring
# leaves 70 um.
build/flow/sealring.gds: build/flow/floorplan_size.mk
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$(awk '/DIE_AREA/ {print $$6}' $<) -rd height=$$(awk '/DIE_AREA/ {print $$7}' $<) \
	  -rd output=$@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb build/flow/sealring.gds
	$(FLOW_MAKE) do-gds SEAL_GDS=$(abspath build/flow/sealring.gds)

# Metal fill on Metal1 to TopMetal2 by the kit's own script, whose Activ and
# GatPoly fill does not finish on a die of this size. The project's fill then
# adds Activ and GatPoly outside the cells, and smaller metal squares where
# the kit's pattern finds no room.
build/flow/kit_fill.gds: $(FLOW_RESULTS)/6_final.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(abspath $@) -rd no_activ $(abspath $<)

FILL_PARTS = front 10 30 50 67

build/flow/fill_%.gds: build/flow/kit_fill.gds $(FLOW_STAMPS)/fill.sha
	klayout -zz -r flow/scripts/fill.py -rd input=$< -rd part=$* -rd output=$@

build/out/eam_chip.gds: build/flow/kit_fill.gds $(foreach p,$(FILL_PARTS),build/flow/fill_$(p).gds)
	mkdir -p build/out
	klayout -zz -r flow/scripts/fill.py -rd input=$< -rd parts="$(wordlist 2,99,$^)" -rd output=$@

# Hand-off views. The BIST SDC takes the func SDC's text in place of its
# source line, so that each view stands alone.
HANDOFF      = build/out
KIT_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LIBS    = $(foreach m,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_$(1).lib)

# The timing models take the standard-cell Liberty that the flow and
# sign-off read, the flow platform's copy (revision 0.1.3). The kit's own
# copy in libs.ref is revision 0.1.4, whose buffers are slower.
CELL_LIBS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_LIBS_slow = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call SRAM_LIBS,slow_1p08V_125C)
VIEW_LIBS_typ  = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(call SRAM_LIBS,typ_1p20V_25C)
VIEW_LIBS_fast = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(call SRAM_LIBS,fast_1p32V_m55C)

# RC corners of the SPEF: the extraction is nominal, and the slow and fast
# corners take its capacitance 12% higher and lower, as sign-off does.
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ  = 1
SPEF_SCALE_fast = 0.88
VIEW_RUN     = RESULTS_DIR=$(FLOW_RESULTS) OUT_DIR=$(HANDOFF) VIEW_SDC=flow/sdc/eam_chip_func.sdc \
               openroad -exit -no_init -no_splash flow/scripts/handoff_views.tcl

.PHONY: handoff
handoff: build/out/eam_chip.gds $(HANDOFF)/eam_chip.lef $(HANDOFF)/eam_chip.v \
         $(foreach c,slow typ fast,$(HANDOFF)/eam_chip_$(c).lib $(HANDOFF)/eam_chip_$(c).spef) $(HANDOFF)/eam_chip_leads.csv
	rm -f $(HANDOFF)/eam_chip.spef
	cp flow/sdc/eam_chip_func.sdc flow/sdc/eam_chip_scan.sdc $(HANDOFF)/
	sed -e '\|^source flow/sdc/eam_chip_func.sdc$$|{r flow/sdc/eam_chip_func.sdc' -e 'd}' \
	  flow/sdc/eam_chip_bist.sdc > $(HANDOFF)/eam_chip_bist.sdc
	! grep -n '^ *source' $(HANDOFF)/eam_chip_bist.sdc

# The lead map and the scan chain order, traced from the final database
$(HANDOFF)/eam_chip_leads.csv: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/handoff.sha
	mkdir -p $(HANDOFF)
	RESULTS_DIR=$(FLOW_RESULTS) OUT_DIR=$(HANDOFF) openroad -exit -no_init -no_splash flow/scripts/handoff_test.tcl

$(HANDOFF)/eam_chip.lef: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	VIEW_CORNER=lef $(VIEW_RUN)

$(HANDOFF)/eam_chip.v: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/handoff.sha
	mkdir -p $(HANDOFF)
	VIEW_CORNER=netlist $(VIEW_RUN)

$(HANDOFF)/eam_chip_%.spef: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	grep -qx '\*C_UNIT 1 PF' $(FLOW_RESULTS)/6_final.spef
	sed '/^\*C_UNIT /s/.*/*C_UNIT $(SPEF_SCALE_$*) PF/' $(FLOW_RESULTS)/6_final.spef > $@

$(HANDOFF)/eam_chip_%.lib: $(FLOW_RESULTS)/6_final.odb $(HANDOFF)/eam_chip_%.spef $(FLOW_STAMPS)/handoff.sha
	mkdir -p $(HANDOFF)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" $(VIEW_RUN)
