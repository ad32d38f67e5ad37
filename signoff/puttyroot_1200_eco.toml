# Puttyroot-ECC 1,200 MHz grade leakage-recovery ECO sign-off
include = "signoff/puttyroot_1200_eco.limits.toml"
design = "build/puttyroot_1200/design.json"

# axil_clk is clk divided by two in the chip, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# The ECO changes no logic, so equivalence is judged against the grade's
# synthesis netlist.
[files]
synth = "build/puttyroot_1200/synth/synth.v"
def = "build/puttyroot_1200_eco/layout/final.def"
gds = "build/puttyroot_1200_eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/shift.sdc"]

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

# What the ECO keeps of the grade's closed database
[frozen]
start = "build/puttyroot_1200/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "Only threshold voltages change, by a swap between footprint twins, so ports, pin shapes and order, outline, placement, the clock tree and every wire stay. A swap counts as a resize, which logic allows. netlist and base_layers are left out, because each swap changes a cell's master and its implant layers."

# Leakage at TT must not rise above the grade's block figure, 0.863 mW
# (0.8629) in its whole sign-off run signoff-1200-01.
[[goal]]
figure = "leakage_power_mw"
max = 0.863

# Hand-off views, committed and compared with the ones just built. The
# grade's abstract must equal revision A0's, since the grade takes A0's
# place in the chip.
[[rebuilt]]
committed = "views/puttyroot.lef"
built = "build/puttyroot_1200_eco/views/puttyroot.lef"

[[rebuilt]]
committed = "views/1200/puttyroot.lef"
built = "build/puttyroot_1200_eco/views/puttyroot.lef"

[[rebuilt]]
committed = "views/1200/puttyroot_*.lib"
built = "build/puttyroot_1200_eco/views/puttyroot_*.lib"

# The Vt mix check must fail on a grade ECO database short of RVT
[[fault]]
name = "rvt_shortfall_1200"
build = "python3 tests/faults/rvt_shortfall.py build/puttyroot_1200_eco/layout/final.def"
command = "python3 scripts/vt_mix.py --min-rvt 35 --max-slvt 25 build/puttyroot_1200_eco/layout/final.def"
says = "vt_mix: FAIL, RVT is"
needs = ["build/puttyroot_1200_eco/layout/final.def"]
