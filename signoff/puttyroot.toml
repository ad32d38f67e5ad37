# Puttyroot-ECC sign-off
include = "signoff/puttyroot.limits.toml"
design = "design.json"

# axil_clk is clk divided by two in the chip, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/puttyroot/synth/synth.v"
def = "build/puttyroot/layout/final.def"
gds = "build/puttyroot/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram_256x64 model ORs writes, and it has none of fakeram7_128x64
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and their eight chains are added after global placement, so only the final netlist has them. Functional mode holds scan_en at 0."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latch where a scan chain passes from the axil_clk flops to the clk flops. It is transparent while axil_clk is low and holds the last axil_clk bit for half a cycle in shift."
