# ORFS settings of the synthesis stage

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Adders of 33 bits and more keep the flow's Kogge-Stone carry tree, and
# narrower ones take Brent-Kung, with Booth multipliers. Kogge-Stone for
# every adder gave 68,590 logic cells against the ceiling of 64,000, and
# Brent-Kung for every adder left the CIC integrators 2.3 ns short after
# the clock tree (runs/synthesis_size.rst).
export SYNTH_OPERATIONS_ARGS = -booth -extra-map flow/adder_map.v
