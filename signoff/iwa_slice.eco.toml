# the slice with the recent-allocation ECO, on the base's routed database
name = "iwa_slice-eco"
design = "designs/iwa_slice.eco.json"

[files]
synth = "build/eco/synth/iwa_slice/netlist.v"
def = "build/eco/flow/iwa_slice/final.def"
gds = "build/eco/flow/iwa_slice/final.gds"

[frozen]
start = "build/flow/iwa_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["recent_alloc*", "recent_set*"]
reason = "the ECO adds the recent_alloc flop and the eight recent_set flops, each on an existing leaf net of the clock tree"
