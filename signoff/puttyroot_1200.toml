# Puttyroot-ECC 1,200 MHz grade sign-off
include = "signoff/puttyroot_1200.limits.toml"

# The grade is revision A2's function: the A2 copies of the RTL, bench and
# model, with a design file whose clocks run at the grade's periods (make
# grade-design)
design = "build/puttyroot_1200/design.json"

# axil_clk is clk divided by two in the chip, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/puttyroot_1200/synth/synth.v"
def = "build/puttyroot_1200/layout/final.def"
gds = "build/puttyroot_1200/layout/final.gds"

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

# What the grade keeps of revision A0
# The grade takes A0's place in the chip, so its outline, pins, pin order
# and ports are A0's. Everything inside is its own layout.
[frozen]
start = "build/puttyroot_eco/layout/final.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "The 1,200 MHz grade drops into revision A0's slot in the chip: the same die outline, and every pin at A0's position, layer and order, copied from A0's abstract by the floorplan. Placement, wires and the clock tree are the grade's own."
