# Puttyroot 1,200 MHz grade layout settings

# Floorplan
# The grade takes revision A0's place in the chip, so it keeps A0's outline,
# macros and grid and copies A0's pins from its abstract. Its netlist is
# synthesized at 833 ps and may differ in area from A0's by a few tenths of
# a percent, which moves the utilization of the held core, so the window
# is half a point.
set core_utilization_window 0.5
set pin_abstract views/puttyroot.lef

# Placement
# With revision A2's netlist, global routing after the timing repair left
# one gcell edge one track over the reserved capacity, between the columns of
# XOR and AO32 cells at x = 51 um, after the router's own passes had cut 59
# such edges to 1. A lower routability target spreads those columns, and
# global routing then leaves none, at 28.3 ps of setup against 20.0.
set place_routing_target 0.85

# Clock tree
# The upper syndrome RAM's nearest tap three levels above the leaves stands
# south-east of the lower RAM, legalization pushes the chain from it to
# either side of the two RAMs, and the RAM is then clocked after the
# registers that drive its write data at FF. An SRAM whose inputs would keep
# less than 15 ps of hold at FF on placement wires is hung higher: the 5 ps
# hold margin and 10 ps for the routed tree, on which the SRAM inputs keep
# 5 to 12 ps more hold than on placement wires.
set clock_sram_hold_floor 15

# The last buffer of data bank 2's clock stood at the end of a rail under
# the bank's halo, where the block's static drop on VSS read 1.03%, over its
# share of 1.0%. The SRAM clock buffers stand below those rows.
set clock_sram_below_halo 1
