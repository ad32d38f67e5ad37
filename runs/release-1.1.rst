release-1.1: make signoff with the release bars from a clean checkout
=====================================================================

This run took a fresh clone of commit 43dd9e4, with ``build/`` linked to the
kept build folder, through ``make signoff SIGNOFF_FLAGS=--release`` on a
machine of 15 cores. The stamps found every stage up to date, so the flow,
the leakage-recovery ECO and the views were not run again. The two whole
sign-off runs with the release bars and the project's own checks on both
final netlists took 41 minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS puttyroot_eco: 31 passed; not applicable: lock, antenna, levels
  XCHECK PASS
  SCAN SHIFT PASS
  vt_mix: PASS
  clock report: every corner and mode passed
  signoff: every step passed

Both records compared the runs' figures with ``runs/signoff.csv`` as
written by signoff-08 and signoff-eco-02, and the rebuilt check compared the
committed LEF and three Liberty files with the ones in the build folder.
The own checks were the four-state check of the RTL, the synthesized netlist
and both final netlists, the scan shift through all eight chains of both
final netlists, the Vt mix of both levels (the ECO level with the 35% RVT
floor), the clock reports of both levels (every clock-tree pin within 60 ps
at SS, TT and FF in both modes) and the slack report of the block. The clock
report gave, at SS, a mean clk insertion of 287.1 ps and the port registers
within 16.3 ps of the mean.

The clone stands outside the project's working folder, where sign-off finds
no specification lock, so the lock check did not apply here. It passed in
signoff-08 and signoff-eco-02, which ran in the working folder on the same
files.

Release 1.1 is commit 43dd9e4. The commits after it change only documents
and run records.
