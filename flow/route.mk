# ORFS settings of the routing stage

export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_layers.tcl

# Extraction read slews and loads up to 15% above the global route's
# estimate on long nets, so repair keeps that much in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Decap cells before detailed routing, for the Activ and GatPoly density
export PRE_DETAIL_ROUTE_TCL = flow/scripts/decap.tcl

# With every row gap filled before routing, the router's own antenna repair
# finds no site for its diodes (DPL-0036). The ECO stage repairs antennas
# instead, after it has taken the fill cells out.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
