checks-bad-inputs: the layout checks fail on bad input
======================================================

The flow's own checks and the floorplan check were each run once on a layout
spoiled on purpose, to see that they fail. Both inputs were made from the
placed layout of place-01 in a scratch folder and are not kept.

Floorplan check
---------------

In a copy of ``place.def``, bank 1 was turned to MX (DEF ``FS``), the pin of
``m_axis_tdata[0]`` was moved to the north edge, and the SI pin of one
corrector flop was taken off its chain. ``scripts/check_floorplan.py`` then
exited with 1::

  FAIL  macro u_data_bank1.u_macro is in R0 or MY (FS)
  FAIL  macros: syndrome column R0, bank pairs R0 and MY (N FS N FN)
  FAIL  pins: 67 west, 66 east, 120 south, 1 north, 1 on the wrong side (m_axis_tdata[0] on north)
  FAIL  chains: 8 chains of 330 to 818 flops, 488 flops on none (chain 4 forks or stops after 330 flops (0 next cells))
  FAIL  chains: lengths balanced within 2%
  check_floorplan: FAIL, 5 checks failed

Flow checks
-----------

A layout session read ``place.odb`` with a copy of the functional SDC that
names a port that does not exist (``scan_outx*``) and sets no delay on
``scan_out``. It turned bank 0 to R180, moved bank 1 onto the syndrome
column and took one flop's VDD pin off its net, then ran
``flow/checks.tcl``::

  constraints: 1 names in bad_func.sdc match nothing
  Warning: There are 8 unconstrained endpoints.
  checks: axil_core_rst_n$_DFF_P_/VDD is not on its supply
  checks: unconstrained endpoints; macro u_data_bank0.u_macro is turned R180;
    macro u_data_bank0.u_macro overlaps u_syn_ram1.u_macro; ...; 1 supply pins unconnected

Each check stops the script with an error, and the layout tool then exits
with 1, which fails the make target.

The supply check had also failed once on a real input. The first scan
stitching added its lockup latch without joining its supply pins, and the
check stopped placement until the flow ran ``global_connect`` after
stitching.

Not checked: the overlap test took bank 0 in its turned position, so the
separate move of bank 1 was not seen as an overlap of its own. The
utilization, keep-out and layer checks were not spoiled.

Layout maps
-----------

``make congestion-map`` and ``make unit-map`` were run on spoiled layouts in
a scratch folder, from the release layout's DEF. Each run exited nonzero and
left no report or picture behind:

======================================  ====  ===========================================================
Input                                   Exit  Message
======================================  ====  ===========================================================
A DEF that does not exist               1     ``congestion map: FAIL, .../absent.def does not exist``
The placed DEF, with no routing         2     ``congestion map: FAIL, the layout has no routed signal
                                              wires``
The final DEF less one net's wire       2     ``congestion map: FAIL, 1 of the signal nets with two or
                                              more terminals have no wire, _000101_ first``
The final DEF cut off (both maps)       2     ``FAIL, .../truncated.def could not be read (ODB-0421)``
The floorplan DEF (unit map)            2     ``unit map: FAIL, 56498 of the 56498 standard cells are not
                                              placed, _056766_ first``
======================================  ====  ===========================================================

RTL bench runner
----------------

``tools/rtl_bench.sh`` was run with a bench file that did not yet exist and
with a runs file that names an unknown test of the port-level bench. Both
failed::

  rtl_bench: missing input tb/schedule_tb.sv
  rtl_bench: FAIL

  ERROR 6: unknown test 'nosuchtest'
  rtl_bench: bogus FAIL (simulator exit 0, verdict 'BENCH FAIL')
  rtl_bench: FAIL in 1 of 2 runs of puttyroot_tb

The second shows that a run fails on its verdict line even when the
simulator exits 0. The checks of the three benches were each seen to fail on
a bad input as the testbench notes describe.

Hold-buffer report
------------------

``scripts/hold_report.py`` was run on the six sessions of the release-1.2
database of ``puttyroot`` (run hold-01) with only the clock-tree stage's log
given as the logs of the repair, which put in 3,567 of the 4,507 hold
buffers. It wrote its tables and exited with 1::

  hold report: FAIL: 4507 hold buffers counted, 3567 put in by the repair

A missing session file, a line with the wrong count of fields, a slack
that is no number, a session that lists other buffers than the first, a
buffer with no leakage and logs with no count of the repair each stop it
with a FAIL line and exit 1, as its code reads; of these only the short
list of logs was run.

Spare-cell report
-----------------

``make spare-fault`` (``tests/faults/spare_used.tcl``) was run in a copy of
the project holding the final database of scratch layout sp2 and its
placement record. It moved input ``A`` of ``spare_c00_nand2x1_2`` from the
cluster's tie net onto a register's output net, lifting dont_touch for the
edit and setting it again. ``make spare-report`` had passed on the same
copy before the edit and failed after it, with exit 2 from make::

  spare report: FAIL, 6 problems
    spare_c00_nand2x1_2/A is on _000205_, not on spare_c00_tie_lo
    spare_c00_nand2x1_2/A: tie net _000205_ also reaches _088127_/A1

The same plant is the sign-off configuration's fault ``spare_used``, which
passed in signoff-10. A spare missing from the database or the record, a
master, place or orientation other than the record's, a lost dont_touch, an
output that drives a net and a control register beyond the limit each add a
problem, as the script's code reads; of these only the used input was run.

Tape-out check
--------------

``tests/faults/tapeout_drift.py`` moved ``spare_c00_and2x2_6`` by one site
(54 nm) in the ECO's final DEF of a copy of the project built from the A0
flow. ``make tapeout-check`` had passed on the copy and failed after the
edit::

  puttyroot_eco.def.gz: FAILED
  puttyroot_eco.v.gz: OK
  sha256sum: WARNING: 1 computed checksum did NOT match
  tapeout: FAIL, this build differs from revision A0

It is the fault ``tapeout_drift`` of the ECO level's configuration. A
missing ``tapeout/A0.sha256`` also fails it, as the target reads; that was
not run. A first try of the plant with make's ``-o`` on the DEF rebuilt the
whole flow in the copy, whose stamps were missing, and the rebuilt DEF
equalled the kept one, which shows the flow repeating from synthesis.
