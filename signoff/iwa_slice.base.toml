# the slice as built by the frozen flow
design = "designs/iwa_slice.json"

[files]
synth = "build/synth/iwa_slice/netlist.v"
def = "build/flow/iwa_slice/final.def"
gds = "build/flow/iwa_slice/final.gds"
