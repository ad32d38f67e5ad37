Puttyroot-ECC open items
========================

Every level of Puttyroot-ECC passes sign-off with the release bars,
``signoff/pending`` is empty, and every own check passes. The items below
are weaknesses, not failed checks: margins that are thin,
figures that rest on a model or on the layout tool's timer, and limits of
the method or of the checks. Each names the run or the reasoning behind
it. The integration notes, section Open items for
the chip, repeat those that the chip team must act on.

Timing and clocks
-----------------

=====================================================  ==========================================
Item                                                   Run or reasoning
=====================================================  ==========================================
The routing ECO has no hold repair. An end left        ``flow/eco.tcl``,
short after detailed routing and the ECO's clock       ``flow/eco_hold_repair.tcl`` (ran inside
trim fails sign-off's hold check until a repair is     the ECO at commit 30bfb1f), run record
run; the one kept in ``flow/eco_hold_repair.tcl``      grade-sram-clock
repairs every end below the 5 ps margin once one is
short, and put 14 on SRAM inputs of the grade's
previous layout.
The grade's syndrome RAMs hang four levels above the   run record grade-sram-clock
leaves, 11.5 and 20.7 ps ahead of their registers at
FF. Their inputs gave up 36.5 and 41.8 ps of setup at
SS on placement wires, which the setup repair closed
on the driving side (+72.5 ps on the routed block).
The tap is chosen on placement wires; a routed tree
that clocked an SRAM later would show only in the
hold report after routing.
The grade's port registers lie up to 16.4 ps from the  ``make grade-checks``, run record
mean arrival at SS, against 8.5 ps on A0, and its      grade-sram-clock
worst clock-tree pin slew is 52.6 ps, at data bank
1's clock pin.
Paths through the SRAMs rest on their typical-only     sign-off's notes in every run; the
Liberty view, so their timing at SS and FF is an       SRAMs have no other view in the kit
estimate.
823 hold buffers stay on functional D pins of A0: the  run record hold-01
stream and AXI4-Lite input registers are clocked
after the mean arrival from which the inputs' minimum
delay of 0 counts, paths between the two clocks carry
48 ps of hold uncertainty, and paths between units
cross gated trees. Clocking the stream input
registers earlier moved the misses to the next stage
and was not kept. 205 stay on scan-in pins, mostly
where a chain passes between units' gated trees.
The hold buffers rose from 819 to 1,043 and the hot    run record spares-01
tiles from 62 to 75 (peak 90.4% on M7 in the Chien
array) with the A0 netlist and the spares. 11 buffers
sit again on a syndrome RAM's write data. Hold at FF
is +2.3 ps on A0's block. No cause was chased.
Setup repair gives some of the inferred clock gates    run record hold-01; keeping the gates LVT
the RVT flavour, so the clock network mixes two        cost 558 more hold buffers
flavours of gate. Clock slew and skew pass at every
corner.
The clock, slack and hold reports and the grade's      run record signoff-08 (sign-off read setup
path classes (``make grade-paths``) read the layout    12.7 ps and hold 1.3 ps better on the
tool's own extraction and timer, not sign-off's.       block of release 1.2)
The routing stage's trim of the clock-balance buffers  run record spares-01 (one scratch layout
tries three threshold voltages for each kept buffer,   with ten such buffers did not end and was
so its time grows as 3 to the number of buffers.       stopped)
=====================================================  ==========================================

Power and threshold voltages
----------------------------

=====================================================  ==========================================
Item                                                   Run or reasoning
=====================================================  ==========================================
The grade's leakage recovery reaches 82.3% RVT,        ``make grade-eco-checks``, run record
against A0's 86.0%, since the shorter period leaves    grade-sram-clock (the Chien search keeps
fewer paths the slack of an RVT cell.                  76.5%)
The SRAMs' power is their Liberty figure plus the      the specification's power rule; the SRAMs
2 mW that the specification adds, so power and IR      have a typical view only
drop are estimates.
A0's static IR drop is 0.82% on VSS, worst at the      signoff-10 (0.81% after the leakage
SRAM clock buffer of data bank 2 near the mouth of     recovery, signoff-eco-04)
its pin channel (0.69% on VDD, at a clock leaf buffer
on the west edge). It is within the block's share of
1.0%, and the buffers were not moved.
=====================================================  ==========================================

Revisions, the grade and tape-out
---------------------------------

=====================================================  ==========================================
Item                                                   Run or reasoning
=====================================================  ==========================================
The ID register does not tell the grade from A2, and   reasoning: the grade is A2's RTL with no
the grade's Liberty views name the same cell,          change, and its views stand in for A0's
``puttyroot``, as A0's. The chip must record which     in the chip
grade it holds and read one set of views.
The A0, A1 and A2 DEF and netlist are not in the       ``tapeout/A0.sha256``,
repository, which the statement of work keeps free of  ``tapeout/A1.sha256``,
routed databases and netlists. Only their checksums    ``tapeout/A2.sha256``, run records
                                                       release-1.6 and release-1.8
are, and a metal revision starts from a build that
``make tapeout-check`` has shown equal. If the
installed tools no longer repeat the flow exactly,
the files must come from a release run's build
folder, which is kept outside the repository.
Revision A1 took 35 spares, most of the logic of the   run record metal-a1; specification,
clusters around the register file (c02, c12 and c15    section Revision A1
keep few gates), and two of its gates stand 11.2 and
12.6 um from what they serve, beyond the plan's
10 um. A later revision near the register file will
reach further.
The patch scripts name nets as synthesis named them,   ``flow/a1_patch.tcl``, ``a2_patch.tcl``,
A0's for A1 and A1's for A2. That is safe only on the  run records metal-a1 and metal-a2
database that each starts from, which it checks by
its checksum before it changes anything.
Revision A2 took 10 more spares, of clusters c06, c28  run record metal-a2
and c33, three of them 12.6 to 13.9 um from what they
serve, because c06 beside the slave had no AND left.
The clusters around the slave and the register file
keep few gates for a later revision.
A2's slave takes an access as transferred when, at     interface, section AXI4-Lite protocol;
the handshake edge, AWVALID and WVALID or ARVALID are  run record metal-a2 (the exact form
high. A master that, against the protocol, drops the   missed setup by 74 ps in the patched
VALID of its access outside reset while another VALID  layout)
stays high still has the access performed.
A count whose read response ``axil_rst_n`` drops is    interface, section Resets
lost, because the read has restarted the counter.
The spare plan's choice of a site below a macro is     run record grade-1200
used only by the grade, where four sequencer
registers lie under the lower syndrome RAM.
Free spare flip-flops hang on no clock tree and no     specification, section Spare cells
scan chain. A patch wires a spare flip-flop's clock
to a leaf of its field's clock and threads it into a
chain, as A1 does. The scan checks tell free spare
flip-flops by their names (``spare_*``).
The locked testbench is A0's and expects ID            ``eco/a1/``, ``eco/a2/``
0x50520100. A1's and A2's benches are patches of it,
so each later revision needs its own patch.
=====================================================  ==========================================

Verification and checks
-----------------------

=====================================================  ==========================================
Item                                                   Run or reasoning
=====================================================  ==========================================
Sign-off's DRC deck runs on a sample of 55 of the      signoff-a1-01 (the deck's note)
die's 273 windows, of which at most one covers A1's
patch cells. The router and sign-off's routing check
found no violation, but the deck has not judged most
of the patch.
Bit 3 of a late frame is checked on the RTL only, by   specification, section Checks of A1 seen
the decode deadline bench, since no port can make a    to fail
frame late. The mutant draw did not fall on bit 3's
logic, and directed faults stand in.
``axil_rst_n`` leaves IRQ_STATUS and IRQ_ENABLE bit 3  interface, section Resets; the A1 bench
as it leaves bits 2:0, since that reset keeps the
core's registers. Only ``rst_n`` clears them.
The proofs hold ``scan_en`` at 0, so the threaded      sign-off's equivalence notes;
scan links of A1 rest on the scan-shift simulation     ``scripts/scan_chains.py``
and the shift timing. Chain 5 is the longest, 865
flip-flops against 856 to 862, and its ``scan_out``
is inverted against A0. The scan check reads the
patch's chain changes from the lines that the patch
script writes, so a change of their wording needs the
same change in the check (an unreadable line fails
it).
No sequence of frames that the directed rows allow     run record schedule-01
reaches the bound's conditions: an older frame's last
level-3 pass starts by cycle 1,194, so the column
gaps, the level-3 pool waits and the younger frame's
pass at level 3 were never above 0, and stay in the
bound as derived.
The RS decoder's arbitration between its two slots is  design review U4
never contended, in any run or by moving a frame's
age.
The sign-off command's mutant draws run the            testbench notes, section Mutants; design
port-level bench only, so they still count the         review U1 to U4
survivors that the RTL benches kill. Logic that no
input reaches is listed with what each reading rests
on.
The floorplan variants place-17 to place-20 were       run record place-17
judged with maps from scripts outside the repository.
The flow's maps agree on the release layout and on
place-18, and read 112 hot tiles for place-19
against 109.
CI runs its five targets two at a time to stay within  ``Makefile``, target ci; run record
20 minutes. It checks A2's synthesis and design, and   release-1.8
A2's bench through the grade, but no longer A1's,
whose sources are frozen patches that A2's carry, so
A1 is checked by ``make signoff`` only. CI cannot
share the machine with a whole sign-off run: beside
release 1.8's run two builds of the bench took about
7.5 GB each, and the kernel ended one.
=====================================================  ==========================================
