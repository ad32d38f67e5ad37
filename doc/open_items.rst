Puttyroot-ECC open items
========================

Every level of Puttyroot-ECC passes sign-off and the project's own checks,
and ``signoff/pending`` is empty. The items below are weaknesses, not failed
checks: margins that are thin, figures that rest on a model or on the layout
tool's timer, and limits of the method or of the checks. Each names the run
or the reasoning behind it. The integration notes, section Open items for
the chip, repeat those that the chip team must act on.

Timing and clocks
-----------------

=====================================================  ==========================================
Item                                                   Run or reasoning
=====================================================  ==========================================
The grade's block holds hold at FF by +0.3 ps, on a    signoff-1200-01, run record grade-1200
path between the clocks from the slave's ``wdata[0]``
to the register file's ``ctrl_enable``, which carries
48 ps of hold uncertainty. Its leakage-recovered
level, the hand-off level, reads +4.2 ps.
The grade's worst clock-tree pin slew at SS is         ``make grade-checks``, run record
57.9 ps, at data bank 0's SRAM clock pin, 2.1 ps from  grade-1200
the limit of 60 ps. Its port registers lie up to
18.9 ps from the mean arrival, against 8.5 ps on A0.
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
The grade's leakage recovery reaches 80.7% RVT,        ``make grade-eco-checks``, run record
against A0's 86.0%, since the shorter period leaves    grade-1200 (the Chien search keeps 68.8%)
fewer paths the slack of an RVT cell.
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
The ID register does not tell the grade from A1, and   reasoning: the grade is A1's RTL with no
the grade's Liberty views name the same cell,          change, and its views stand in for A0's
``puttyroot``, as A0's. The chip must record which     in the chip
grade it holds and read one set of views.
The A0 and A1 DEF and netlist are not in the           ``tapeout/A0.sha256``,
repository, which the statement of work keeps free of  ``tapeout/A1.sha256``, run record
routed databases and netlists. Only their checksums    release-1.6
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
The patch script names A0 nets as synthesis named      ``flow/a1_patch.tcl``, run record metal-a1
them. That is safe only on the A0 database, which
the script checks by its checksum before it changes
anything.
The spare plan's choice of a site below a macro is     run record grade-1200
used only by the grade, where four sequencer
registers lie under the lower syndrome RAM.
Free spare flip-flops hang on no clock tree and no     specification, section Spare cells
scan chain. A patch wires a spare flip-flop's clock
to a leaf of its field's clock and threads it into a
chain, as A1 does. The scan checks tell free spare
flip-flops by their names (``spare_*``).
The locked testbench is A0's and expects ID            ``eco/a1/``
0x50520100. A1's bench is a patch of it, so each
later revision needs its own patch.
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
CI runs its five targets two at a time to stay within  run records release-1.6 and
20 minutes. From a fresh clone it took 15.7 minutes    release-1.7
while a whole sign-off run shared the machine, and
13.9 minutes alone, which leaves little room for
another level.
=====================================================  ==========================================
