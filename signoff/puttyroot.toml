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

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]",
  "s_axil_awaddr[1]", "s_axil_wdata[3]", "s_axil_wdata[4]",
  "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]",
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
  "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
  "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "Registers are 32-bit words, so address bits 1:0 are not decoded. No register field lies behind write data bits 31:3, and those bits of a write are ignored."

# Own checks, each seen to fail on a planted fault. The faults damage built
# files of the copy, and make then needs every stage file behind its target.
[[fault]]
name = "scan_flop_held"
build = "python3 tests/faults/scan_flop_held.py"
command = "make scan-shift-final"
says = "SCAN SHIFT FAIL"
needs = [
  "build/puttyroot/layout/floorplan.odb", "build/puttyroot/layout/place.def",
  "build/puttyroot/layout/cts.odb", "build/puttyroot/layout/route.odb",
  "build/puttyroot/layout/eco.odb", "build/puttyroot/layout/final.def",
  "build/puttyroot/layout/final.v", "build/puttyroot/checks/cells.v"
]

[[fault]]
name = "unreset_flop"
build = "python3 tests/faults/unreset_flop.py"
command = "make xcheck-final"
says = "XCHECK FAIL"
needs = [
  "build/puttyroot/layout/floorplan.odb", "build/puttyroot/layout/place.def",
  "build/puttyroot/layout/cts.odb", "build/puttyroot/layout/route.odb",
  "build/puttyroot/layout/eco.odb", "build/puttyroot/layout/final.def",
  "build/puttyroot/layout/final.v", "build/puttyroot/checks/cells.v"
]

[[fault]]
name = "slvt_excess"
build = "python3 tests/faults/slvt_excess.py"
command = "make vt-mix-final"
says = "vt_mix: FAIL, SLVT is"
needs = [
  "build/puttyroot/layout/floorplan.odb", "build/puttyroot/layout/place.def",
  "build/puttyroot/layout/cts.odb", "build/puttyroot/layout/route.odb",
  "build/puttyroot/layout/eco.odb", "build/puttyroot/layout/final.def"
]

[[fault]]
name = "macro_moved"
build = "python3 tests/faults/macro_moved.py"
command = "make check-floorplan"
says = "FAIL  macros: banks and the upper syndrome RAM are flush with the core's north edge"
needs = [
  "build/puttyroot/layout/floorplan.odb", "build/puttyroot/layout/floorplan.def",
  "build/puttyroot/layout/place.def"
]

[[fault]]
name = "core_by_old_area"
build = "python3 tests/faults/core_by_old_area.py"
command = "make check-floorplan"
says = "FAIL  outline: utilization"
needs = [
  "build/puttyroot/layout/floorplan.odb", "build/puttyroot/layout/floorplan.def",
  "build/puttyroot/layout/place.def"
]

[[fault]]
name = "clock_buffer_weakened"
build = "python3 tests/faults/clock_buffer_weakened.py"
command = "make clock-report"
says = "clock slew: FAIL at SS in func mode"
needs = [
  "build/puttyroot/layout/floorplan.odb", "build/puttyroot/layout/place.def",
  "build/puttyroot/layout/cts.odb", "build/puttyroot/layout/route.odb",
  "build/puttyroot/layout/eco.odb", "build/puttyroot/layout/final.def"
]

# The spare-cell report must fail on a spare taken into use without a record
[[fault]]
name = "spare_used"
build = "make spare-fault"
command = "make spare-report"
says = "spare report: FAIL"
needs = ["build/puttyroot/layout/final.odb", "build/puttyroot/layout/spares/placed.tsv"]
