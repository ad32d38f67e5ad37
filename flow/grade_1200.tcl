# Puttyroot 1,200 MHz grade layout settings

# Floorplan
# The grade takes revision A0's place in the chip, so it keeps A0's outline,
# macros and grid and copies A0's pins from its abstract. Its netlist is
# synthesized at 833 ps and may differ in area from A0's by a few tenths of
# a percent, which moves the utilization of the held core, so the window
# is half a point.
set core_utilization_window 0.5
set pin_abstract views/puttyroot.lef
