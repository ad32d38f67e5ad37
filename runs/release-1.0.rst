release-1.0: make signoff with the release bars from a clean checkout
=====================================================================

This run took a fresh clone of commit 69bdab6, with ``build/`` linked to the
kept build folder, through ``make signoff SIGNOFF_FLAGS=--release`` on 12
cores. The stamps found every stage up to date, so the flow and the
leakage-recovery ECO were not run again; the views were written again and
equalled the committed ones. The two whole sign-off runs with the release
bars and the project's own checks on both final netlists took 49 minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_eco: 32 passed; not applicable: antenna, levels
  XCHECK PASS
  SCAN SHIFT PASS
  vt_mix: PASS
  signoff: every step passed

Both records compared the runs' figures with ``runs/signoff.csv`` as
written by signoff-06 and signoff-eco-01. The own checks were the four-state
check of the RTL, the synthesized netlist and both final netlists, the scan
shift through all eight chains of both final netlists, the Vt mix of both
levels (the ECO level with the 35% RVT floor), the clock reports of both
levels and the slack report of the block. The clock report gave, at SS, a
mean clk insertion of 290.0 ps, the port registers within 21.7 ps of the
mean, and 57.78% utilization.

The commits after 69bdab6 change only documents and run records.
