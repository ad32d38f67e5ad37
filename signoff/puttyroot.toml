# Puttyroot-ECC sign-off
include = "signoff/puttyroot.limits.toml"
design = "design.json"

[files]
synth = "build/puttyroot/synth.v"
def = "build/puttyroot/final.def"
gds = "build/puttyroot/final.gds"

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
