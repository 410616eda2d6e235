# BIST mode of eam_chip
# BIST runs with the functional pins and clocks: a register write starts the
# sequencer, so no pin or case analysis tells the two modes apart, and the
# BIST ports of the macros are timed in both.
source flow/sdc/eam_chip_func.sdc
