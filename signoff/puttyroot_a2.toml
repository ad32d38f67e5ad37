# Puttyroot-ECC revision A2 sign-off
include = "signoff/puttyroot_a2.limits.toml"

# The RTL, bench and model of A2 are the A1 copies patched again, with a
# design file that names them and A2's two bench runs (make a2-src)
design = "build/puttyroot_a2/design.json"

# axil_clk is clk divided by two in the chip, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# A2 changes the function, so equivalence is judged against the patched RTL
# synthesized again, with each register that a spare flop took over in A1
# named after that spare
[files]
synth = "build/puttyroot_a2/synth/synth.v"
def = "build/puttyroot_a2/layout/final.def"
gds = "build/puttyroot_a2/layout/final.gds"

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

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]",
  "s_axil_awaddr[1]", "s_axil_wdata[4]", "s_axil_wdata[5]",
  "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]",
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
  "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
  "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "Registers are 32-bit words, so address bits 1:0 are not decoded. No register field lies behind write data bits 31:4, and those bits of a write are ignored. Bit 3 clears and enables the recovered cause of IRQ_STATUS and IRQ_ENABLE."

# What the metal patch keeps of the A1 database
# layers names the layers that must stay as they were: the patch routes on
# M1 to M7 and their vias, and V0 and the grid layers above M7 stay.
[frozen]
start = "build/puttyroot_a1/layout/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V7", "V8", "V9", "M8", "M9"]
reason = "A metal-only revision connects spare cells that are already placed, so every cell, its place and the layers below M1 stay. A2 takes no spare flop, so the clock tree of A1 stays whole."

# A metal revision adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Leakage at TT within 1% of A0's ECO level, 0.799 mW in its whole sign-off
# run signoff-eco-04
[[goal]]
figure = "leakage_power_mw"
max = 0.807

# Hand-off views of A2, committed and compared with the ones just built
[[rebuilt]]
committed = "views/a2/puttyroot.lef"
built = "build/puttyroot_a2/views/puttyroot.lef"

[[rebuilt]]
committed = "views/a2/puttyroot_*.lib"
built = "build/puttyroot_a2/views/puttyroot_*.lib"

# The spare report must fail on A2 with a used spare that neither patch's
# table lists. make needs the whole chain to the A2 database.
[[fault]]
name = "spare_used_a2"
build = "make a2-spare-fault"
command = "make a2-spare-report"
says = "spare report: FAIL"
needs = [
  "build/puttyroot/synth/synth.v", "build/puttyroot/layout/floorplan.odb",
  "build/puttyroot/layout/place.def", "build/puttyroot/layout/cts.odb",
  "build/puttyroot/layout/route.odb", "build/puttyroot/layout/eco.odb",
  "build/puttyroot/layout/final.def", "build/puttyroot/layout/spares/placed.tsv",
  "build/puttyroot_eco/layout/final.def", "build/puttyroot_eco/layout/final.odb",
  "build/puttyroot_eco/layout/final.v", "build/puttyroot_a1/layout/final.def",
  "build/puttyroot_a1/layout/final.odb", "build/puttyroot_a1/layout/final.v",
  "build/puttyroot_a2/spares.tsv", "build/puttyroot_a2/layout/final.def",
  "build/puttyroot_a2/layout/final.odb", "build/puttyroot_a2/layout/final.v"
]
