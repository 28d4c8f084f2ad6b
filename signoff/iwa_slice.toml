include = ["signoff/iwa_slice.limits.toml", "signoff/iwa_slice.$revision.toml"]

[vars]
revision = "base"

[[mode]]
name = "func"
sdc = ["constraints/iwa_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwa_slice.sdc"]

# partition pins: inputs arrive by 60% of the period, outputs leave by 25%
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 75.0]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# in the commit unit, which the top's testbench runs around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"
