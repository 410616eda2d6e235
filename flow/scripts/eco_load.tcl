# The routed database of the ECO stage, with the functional constraints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DESIGN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The repairs work to the functional constraints, the ones sign-off's func
# and bist modes read. The flow's own SDC also times scan shift at the core
# period, which sign-off times at 40 ns.
set ::clock_tree_built 1
source flow/sdc/eam_chip_func.sdc
set_propagated_clock [all_clocks]
