# Decap cells in the row gaps, ahead of detailed routing
# Plain fill cells carry too little Activ and GatPoly for the kit's density
# minimums on this die. Decap cells placed before the router sees the rows
# stay clean against its Metal1. Fill cells take the gaps too narrow for a
# decap cell, since every gap must be filled.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
