# the top with the force-coherent ECO, on the base's routed database, around
# the ECO slice and the base commit unit
name = "iwa-eco"
design = "designs/iwa.eco.json"

[files]
synth = "build/eco/synth/iwa/netlist.v"
def = "build/eco/flow/iwa/final.def"
gds = "build/eco/flow/iwa/final.gds"

# the SRAM entries stand here too, so that the list keeps the base's order
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "iwa_slice"
lef = "build/eco/flow/iwa_slice/abstract/iwa_slice.lef"
gds = "build/eco/flow/iwa_slice/final.gds"
lib = { slow = "build/eco/flow/iwa_slice/abstract/iwa_slice_slow.lib", typical = "build/eco/flow/iwa_slice/abstract/iwa_slice_typical.lib", fast = "build/eco/flow/iwa_slice/abstract/iwa_slice_fast.lib" }

[[macro]]
name = "iwa_commit"
lef = "build/flow/iwa_commit/abstract/iwa_commit.lef"
gds = "build/flow/iwa_commit/final.gds"
lib = { slow = "build/flow/iwa_commit/abstract/iwa_commit_slow.lib", typical = "build/flow/iwa_commit/abstract/iwa_commit_typical.lib", fast = "build/flow/iwa_commit/abstract/iwa_commit_fast.lib" }

# per-port force
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.u_registers.force_q"]
reason = "static force bits, written over APB and taken into the core clock by the two flops of u_force_sync"

[frozen]
start = "build/flow/iwa/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_apb_slave.u_registers.force_q*", "u_force_sync.stage*",
  "_14289_", "_14293_", "_14297_", "_14302_", "_20027_", "_20028_", "_20029_",
]
reason = "the ECO adds the four force_q flops on the APB clock and the eight flops of u_force_sync on the core clock, each on an existing leaf net of its clock tree, and removes the seven gates that fed prdata_q[3:0] and pslverr_q, which the patch drives anew for the read-back at 0x804"
