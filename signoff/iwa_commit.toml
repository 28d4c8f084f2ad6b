include = "signoff/iwa_commit.limits.toml"
design = "designs/iwa_commit.json"

[files]
synth = "build/synth/iwa_commit/netlist.v"
def = "build/flow/iwa_commit/final.def"
gds = "build/flow/iwa_commit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iwa_commit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwa_commit.sdc"]

# partition pins: inputs arrive by 60% of the period, outputs leave by 25%
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 75.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# in the slices, which the top's testbench runs around the commit unit
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# the commit unit on its own, with every slot driven through the cases that the top reaches only by chance
[[extra_bench]]
top = "iwa_commit_tb"
files = ["tb/iwa_commit_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
