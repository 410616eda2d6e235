# ORFS settings for eam_chip, read with the project's root as the working folder

export DESIGN_NAME     = eam_chip
export DESIGN_NICKNAME = eam_chip
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE       = flow/sdc/eam_chip.sdc

# memories
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The flow repairs both corners that sign-off judges.
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ABC takes input pads for buffers unless they are barred.
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# The size script writes DIE_AREA and CORE_AREA from the synthesised area.
-include build/flow/floorplan_size.mk

export FOOTPRINT_TCL       = flow/scripts/pad_ring.tcl
export MAKE_TRACKS         = flow/scripts/tracks.tcl
export FASTROUTE_TCL       = flow/scripts/routing_layers.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export TAPCELL_TCL         = flow/scripts/rows.tcl
export PDN_TCL             = flow/scripts/pdn.tcl

export MACRO_PLACE_HALO  = 40 40
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# Scan stitching follows global placement, so the placer cannot weigh
# the scan nets; timing-driven weights then chase paths that change.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = flow/scripts/scan_stitch.tcl

# clock tree
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
