source flow/scripts/layer_adjust.tcl

# The SDC is read again for the repairs after global routing, as after the
# clock tree.
set ::clock_tree_built 1
source $::env(EAM_FLOW_SDC)
