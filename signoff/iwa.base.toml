# the top as built by the frozen flow
design = "designs/iwa.json"

[files]
synth = "build/synth/iwa/netlist.v"
def = "build/flow/iwa/final.def"
gds = "build/flow/iwa/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "iwa_slice"
lef = "build/flow/iwa_slice/abstract/iwa_slice.lef"
gds = "build/flow/iwa_slice/final.gds"
lib = { slow = "build/flow/iwa_slice/abstract/iwa_slice_slow.lib", typical = "build/flow/iwa_slice/abstract/iwa_slice_typical.lib", fast = "build/flow/iwa_slice/abstract/iwa_slice_fast.lib" }

[[macro]]
name = "iwa_commit"
lef = "build/flow/iwa_commit/abstract/iwa_commit.lef"
gds = "build/flow/iwa_commit/final.gds"
lib = { slow = "build/flow/iwa_commit/abstract/iwa_commit_slow.lib", typical = "build/flow/iwa_commit/abstract/iwa_commit_typical.lib", fast = "build/flow/iwa_commit/abstract/iwa_commit_fast.lib" }
