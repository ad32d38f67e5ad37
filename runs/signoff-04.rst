signoff-04: make signoff from a clean checkout
==============================================

This run took a fresh clone of commit 05dc28a, with no build folder, through
``make signoff`` on 8 cores: synthesis, floorplan, placement, clock trees,
routing, the routing ECO stage, the final database and GDS, the whole
sign-off run, and the project's own checks. It took 20 minutes 40 seconds of
wall time.

The rebuild gave the same layout as signoff-03: placement at +18.0 ps on clk
with 48,743 cells, routing at +34.4 ps with 54,246 cells, and 54,245 cells in
the final database. The record check compared the run's figures with
``runs/signoff.csv`` and passed::

  PASS  rtl          7 of 7 items passed, 1135 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS puttyroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  XCHECK PASS
  XCHECK PASS
  SCAN SHIFT PASS
  vt_mix: PASS

``vt_mix`` holds the SLVT cap only. The RVT floor of 35% belongs to the
leakage-recovery ECO, which is not written, and stays in
``signoff/pending``. ``make ci`` from a fresh clone of the same commit, with
an empty home folder, passed in 8 minutes 25 seconds on 7 cores.
