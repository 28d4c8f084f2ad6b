# Sourced by the flow's abstract script, with $lef set. laypnr keeps exact
# shapes within 1 um of the block's edge and closes the rest of each layer
# that the block uses, so layers it leaves free stay free at the top.
write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $lef
