# Hold repair at this stage comes after the slew repair, and some of its
# delay cells drove long wires past the slew limit (up to 409 ps against
# 320 in the commit unit). Slews are repaired once more and the touched nets
# routed again.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
