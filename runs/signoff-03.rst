signoff-03: syndrome RAM gap and the SRAM supply path
=====================================================

The block was rebuilt from the floorplan of the synthesized netlist of
signoff-02 (RTL of commit 2555c61) with ``make floorplan``, ``make place``,
``make cts``, ``make route``, ``make eco`` and ``make final``, with the flow
that commit 2a518cb holds, on 8 cores. ``signoff run signoff/puttyroot.toml
--record`` then ran whole on the final layout, and the project's own checks
ran beside it. The runs are place-14, cts-06, route-08 and eco-02.

Router marker
-------------

The marker of signoff-02 stood at the ``rd_out[0]`` pin of ``u_syn_ram0``,
48 nm above the M4 obstruction of ``u_syn_ram1``, where the technology LEF's
spacing table wants 72 nm. The lower syndrome RAM now stands 2.16 um below
the upper one. That is the smallest gap that is a whole number of rows
(8 x 0.27 um) and of M4 tracks (45 x 0.048 um), so both RAMs keep their pins
on the tracks. Rows stop 1 um short of each RAM, so no row fits into the gap
and no cell stands there. The syndrome column is 45.36 um high, and its
channel blockages reach down to the column's new bottom edge.

The floorplan check now holds the upper syndrome RAM and the banks flush
with the core's north edge, and the lower RAM at ``syndrome_gap`` below the
upper one, aligned with it and on the same M4 tracks. It failed on three
copies of the placed DEF with the lower RAM moved: flush against the upper
one (gap 0), 2.12 um below it (off the tracks) and 4.32 um below it (on the
tracks, but not the set gap)::

  FAIL  macros: lower syndrome RAM 0.000 um below the upper one, aligned west, both on the M4 tracks
  FAIL  macros: lower syndrome RAM 2.120 um below the upper one, aligned west, not both on the M4 tracks
  FAIL  macros: lower syndrome RAM 4.320 um below the upper one, aligned west, both on the M4 tracks

The detailed router ended with no markers, and the routing check passed
with 0 violations.

Static IR drop
--------------

The sign-off analysis feeds each net over its M7 pins and adds 2 mW to the
Liberty power of each SRAM, which makes about 5.1 mW a macro. The drop maps
of signoff-02 showed where that current went. On ``VDD`` the six M5 straps
over ``u_syn_ram0`` handed it to two core M6 straps only, and these carried
up to 2.2 mA each for up to 10 um, to the M7 straps at x = 36.56 and
58.16 um on either side of the RAM. The M7 straps of one net stood 21.6 um
apart, wider than an SRAM (16.72 um), so the syndrome RAMs had no ``VDD``
strap above them and bank 3 had no ``VSS`` strap. Those were the worst
pins of each net. The lateral run on a 0.288 um M6 strap (1.32 ohm/um) was
the thin part of the path. The layout tool's own analysis of the old grid
also found one ``VDD`` bar and two ``VSS`` bars of ``u_syn_ram0`` joined by
no via, where the flush RAMs' grids met, and it finds none in the new one.

The M7 straps of each net now stand 10.8 um apart, so one of each net
crosses every SRAM. The SRAM grid has its own M6 straps, of the core's
width, 2.7 um apart for each net, joined to the M5 straps below and, with
the cut pitch of {0.34 0.08} that the closing notes ask for, to the M7
straps above. The supply pins are still the M7 straps. M7 straps now take
10% of M7, and the M6 straps 21% of M6 over the SRAMs.

Before the rebuild the grid was checked at the floorplan with the layout
tool's own analysis, with only the six SRAMs drawing 5.1 mW each:

===========================================  ============  ============
Grid                                         VDD drop      VSS drop
===========================================  ============  ============
signoff-02 grid                              20.6 mV       22.0 mV
M7 at 10.8 um, SRAM M6 at 10.8 um a net      10.2 mV       22.9 mV
M7 at 10.8 um, SRAM M6 at 5.4 um a net       4.7 mV        8.7 mV
M7 at 10.8 um, SRAM M6 at 2.7 um a net       2.6 mV        3.9 mV
===========================================  ============  ============

The last line is the one built. At sign-off the drop at every SRAM is now
below the cells' own, and the worst points are a hold buffer on ``VDD`` and
the syndrome RAMs on ``VSS``::

  PASS  ir           2 of 2 items passed, 831 s
          drop/VDD: 0.55686 % (at most 2), 3.9 mV at hold6096 (118.827, 78.57)
          drop/VSS: 0.57643 % (at most 2), 4.04 mV at u_syn_ram0.u_macro (48.32, 109.776)

Record
------

The run wrote its 14 figures to ``runs/signoff.csv`` with ``--record``, and
the record check was therefore not compared this time.

Sign-off report
---------------

The run took 17 minutes. The report's lines, as printed, with notes cut::

  PASS  placement    4 of 4 items passed, 28 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  slack        36 of 36 items passed, 216 s
  PASS  routing      5 of 5 items passed, 614 s
  PASS  clocks       16 of 16 items passed, 695 s
  PASS  power        4 of 4 items passed, 730 s
  PASS  ir           2 of 2 items passed, 831 s
  PASS  drc          3 of 3 items passed, 846 s
  PASS  rtl          7 of 7 items passed, 987 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS puttyroot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==============================  ==============================
Item                              signoff-02 (eco-01)             signoff-03 (eco-02)
================================  ==============================  ==============================
Verdict                           FAIL, 25 passed                 PASS, 28 passed
Router markers                    1, M4 spacing at u_syn_ram0     0
Global routing overflow           0                               0
Static IR drop, VDD               2.66%, 18.6 mV at u_syn_ram0    0.56%, 3.9 mV at a hold buffer
Static IR drop, VSS               2.24%, 15.7 mV at u_data_bank3  0.58%, 4.04 mV at u_syn_ram0
Worst cell drop, VDD and VSS      5.3 mV and 8.3 mV               3.9 mV and 3.3 mV
Setup and hold slack              54.3 ps and 6.4 ps              44.5 ps and 5.5 ps
Power                             45.4 mW                         45.6 mW
Placed cells, cell area           54,405, 8,134.8 um2             54,245, 8,110.9 um2
``runs/signoff.csv``              no row                          14 figures
================================  ==============================  ==============================

Own checks
----------

=========================================  ============================================  ======
Check                                      Result                                        Status
=========================================  ============================================  ======
``make scan-shift`` on ``final.v``         8 chains of 823 to 828 flops shift, chain 5   PASS
                                           through ``scan_lockup_5``
``make xcheck``                            RTL and synthesized netlist                   PASS
``make xcheck-placed`` on ``final.v``      no control output unknown after reset         PASS
``make vt-mix-final``                      LVT 98.2%, SLVT 1.8%, RVT 6 cells             PASS
``make clock-report``, SS                  clk 277.8 ps mean, 49.0 ps skew, port         run
                                           registers within 16.4 ps of it
``make clock-report``, FF                  clk 157.8 ps mean, 34.4 ps skew, axil_clk     run
                                           157.7 ps
``make ci-flow``                           equivalence, early sign-off, floorplan        PASS
                                           check and Vt mix on place-14
=========================================  ============================================  ======

The SRAM clock pins arrive at 284.7 to 303.5 ps at SS, 7 to 26 ps after the
``clk`` registers' mean. Utilization on the routed database is 52.26% of
the 22,446.8 um2 core.

Not checked
-----------

The RVT floor of 35% is not met, since the leakage-recovery ECO is not
written, and it stays in ``signoff/pending``. The drc check ran its deck on
52 of the die's 260 windows. The SRAMs' power is the Liberty figure and the
2 mW that the limits add, so the drop figures are estimates. The floorplan
analysis in the table above left out the cells' current.
