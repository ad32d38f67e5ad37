Using the Puttyroot-ECC repository
==================================

The repository builds every level of Puttyroot-ECC from its own files and
the installed tools. You need the installed ``signoff`` command, which is
the project's sign-off, and the synthesis, layout, simulation and
equivalence tools that ``tools/README.rst`` names with their versions and
the step each one runs. ``make`` drives everything, and the build goes into
``build/``, which you can link to a folder with room for about 25 GB.

Each stage rebuilds only when the content of its inputs changes, so a
fresh checkout over a kept build folder redoes only what changed. CI runs
``.ci/run``, which installs what the checks use and calls ``make ci``.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make ci``
     - The test command: sign-off's lock, design, bench, coverage and mutants checks, the RTL benches, then synthesis, placement, equivalence, ``signoff --early`` and the floorplan check; for revision A2 the lock and design checks and ``signoff --early`` on its synthesis netlist; for the grade its placement, equivalence and floorplan check, the lock, design and bench checks and ``signoff --early`` on its synthesis netlist
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``
     - The block's flow up to each stage: synthesis; floorplan and power grid; placement and scan stitching; clock trees; routing. Each stage saves its database in ``build/puttyroot/layout``
   * - ``make early``, ``make equivalence``
     - ``signoff --early`` on the placed DEF, and the equivalence check of the placed netlist against the RTL
   * - ``make final``
     - Every stage of ``puttyroot`` to its final database and GDS
   * - ``make leakage-eco``
     - The leakage-recovery ECO on the closed database, to its own GDS
   * - ``make views``
     - Hand-off views: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC
   * - ``make signoff``
     - All six levels to GDS, their whole sign-off runs and the project's own checks; ``SIGNOFF_FLAGS=--release`` applies the release bars, ``--record`` writes their figures
   * - ``make a1``
     - Revision A1: the patched copies of the RTL, bench and model, the A1 synthesis with the spare flops' names, and the metal patch on the A0 database to its GDS
   * - ``make a2``
     - Revision A2: A1's copies patched again, the A2 synthesis with A1's spare flops' names, and the metal patch on the A1 database to its GDS
   * - ``make grade``, ``make grade-eco``, ``make grade-views``
     - The 1,200 MHz grade: its design file, the block flow with the grade's constraints and settings on the A2 RTL to GDS, its leakage recovery, and its hand-off views
   * - ``make grade-checks``, ``make grade-eco-checks``, ``make grade-rtl-bench``, ``make grade-paths``, ``make grade-picture``
     - On both grade levels: the floorplan, four-state, scan shift, Vt mix, clock, slack, map, hold and spare checks; the RTL benches at 833 ps; the plan's path classes; the layout picture
   * - ``make a1-checks``, ``make a1-rtl-bench``, ``make a1-equivalence``, ``make a1-views``, ``make a1-picture``
     - On revision A1: four-state, scan shift with the threaded flops, clock, hold, Vt mix and spare reports; the RTL benches; equivalence of the patched netlist; hand-off views; the layout picture with the used spares in cyan
   * - ``make a2-checks``, ``make a2-paths``, ``make a2-rtl-bench``, ``make a2-equivalence``, ``make a2-views``, ``make a2-picture``
     - The same on revision A2, and the worst path through each spare of its patch
   * - ``make rtl-bench``
     - The RTL benches that read internal signals: ``make schedule-bench``, ``make cutoff-bench`` and ``make hazard-bench``
   * - ``make spare-report``
     - The spare cells of the final database (or of ``SPARE_REPORT_DB``) by master and cluster with area and leakage at TT, each unit's distance to the nearest spare flip-flop, and a check that every spare is free and where placement fixed it
   * - ``make tapeout``, ``make tapeout-check``
     - The compressed DEF and netlist of a revision from a build (``TAPEOUT_REVISION=A0``, ``puttyroot_eco``, by default, ``A1``, ``puttyroot_a1``, or ``A2``, ``puttyroot_a2``), and their comparison with ``tapeout/A0.sha256``, ``A1.sha256`` or ``A2.sha256``
   * - ``make hold-report``
     - The hold buffers of the final database (or of ``HOLD_REPORT_DB``) by endpoint class, by the mode and corner that needs them, with area and leakage at TT
   * - ``make picture``
     - The picture of the final layout, written to ``build/puttyroot/layout/layout.png``; ``doc/layout.png`` is a copy of it
   * - ``make congestion-map``, ``make unit-map``
     - Track use by 2.7 um tile and layer with the count of hot tiles, and the cells by unit with their centroids and spans, of the final layout or of the DEF that ``MAP_DEF`` names, each as a text report and a picture
   * - ``make xcheck``, ``make scan-shift-final``, ``make vt-mix-eco``, ``make slack-report``, ``make clock-report``, ``make check-floorplan``
     - Four-state reset check, scan shift through every chain, Vt mix, worst endpoints by unit, clock slew at every clock-tree pin by corner and mode, utilization at the floorplan

A release is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
with an empty build folder, next to the specification's limits, so that
sign-off's lock check applies. It took 104 minutes on 8 threads in run
record release-1.6.

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc/``
     - Specification, interface, microarchitecture, integration notes, design review
   * - ``rtl/``
     - The RTL, one module per file
   * - ``macros/``
     - Overwrite models of the two SRAM macros
   * - ``model/``
     - The reference model, the bench's scoreboard
   * - ``tb/``
     - The testbench, the RTL benches and the own check benches
   * - ``tapeout/``
     - Checksums of each taped-out revision's database
   * - ``tests/``
     - Directed error patterns with their generators' output, and the planted faults of the own checks
   * - ``eco/``
     - The changes of revisions A1 and A2 as patches of the RTL, bench and model, and the tables of the spares that their metal patches use
   * - ``constraints/``
     - One SDC for each mode, and the grade's in ``constraints/1200/``
   * - ``flow/``
     - The layout scripts, by stage, the ECO, the metal patches of revisions A1 and A2, the grade's settings and the views; ``eco_hold_repair.tcl`` is the routing ECO's hold repair, which no target runs (it ran inside the ECO at commit 30bfb1f)
   * - ``views/``
     - The committed LEF abstract and SS, TT and FF Liberty of A0, written by ``make views``, of A1 in ``views/a1/``, of A2 in ``views/a2/`` and of the grade in ``views/1200/``
   * - ``tools/``
     - Everything that names the synthesis, layout, simulation and equivalence tools
   * - ``scripts/``
     - The project's own checks and make includes
   * - ``signoff/``
     - Sign-off configurations of the six levels, the specification's limits and the pending list
   * - ``runs/``
     - The table of runs and a record of each run that decided something
