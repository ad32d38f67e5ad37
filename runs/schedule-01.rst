schedule-01: the decode schedule measured on the RTL
====================================================

The bound of the specification's section Schedule rested on estimated solver
times at t = 6 and 8, an estimated first level-1 job at cycle 20, and step
counts that no run had measured (design review, row T6). Run schedule-01 is
``make schedule-bench`` on the RTL of commit fbbd761, with the bench and
runs of commit c51a747: 11 runs and 176 frames of the heaviest kinds that the
directed rows allow, split level-2, split level-3 and worst correctable
frames, in orders that hold every sequence of three frames, one every 1,184
cycles. Every run passed, and every frame was held to every figure and row.
The worst of each over all frames, from the ``WORST`` lines of the logs::

  WORST solver cycles at t = 8: 10
  WORST first level-1 job: 19 (frame 14)
  WORST level 1 end: 811 (frame 13)
  WORST level-2 RS decode less gaps: 98 (frame 13)
  WORST level-3 RS decode done: 1170 (frame 13)
  WORST last level-3 pass start: 1194 (frame 13)

=================================  ===========  ========
Item                               Estimate     Measured
=================================  ===========  ========
BM solver at t = 4, 6 and 8        6, 10, 12    6, 8, 10
First level-1 job                  20           19
RS decode at level 2 and 3         100, 80      98, 80
Pass interval at level 2 and 3     10, 12       10, 10
Fill of a level                    20           20
Level 1 after input                607          607
Level 1 ends                       1,017        811
Level-2 RS decode done             1,119        910
Level-2 passes done                1,307        1,089
Level-3 RS decode done             1,405        1,170
Last level-3 pass starts           1,505        1,194
The same with the waits            1,567        1,194
=================================  ===========  ========

No estimate was low. Two readings of the RTL changed the step table. An RS
decode starts 2 cycles after level 1 ends and 3 cycles after the last
level-2 result, which the table had not counted, so its rows below level 1
moved by 2 and 5 cycles and the bound by 5, to 1,567 (53 cycles of margin).
A fix is written to the syndrome RAM as its row's pass is read, not ahead of
the passes, so the rows for the fixes written back were folded into the rows
of the passes, where their cycles were already counted. In a 16-pass level
the last fix came 96 cycles after the RS decode was done.

Level 1 after input met its figure of 592 + 10 R + 15 exactly, with R the
level-1 results written after cycle 591 (607, run miscorrect, frame 7). The
search started rows after input up to 15 cycles apart where a row waited for
room in the mask pool, so counted by rows searched after input the same
formula is passed by 4 cycles (611, run chain_a1, frame 7).

Not reached: no sequence of these frames comes near the bound's conditions.
An older frame's last level-3 pass started by cycle 1,194, only 10 cycles
into the younger frame's input, and every level-3 RS decode was done by
cycle 1,170, before the younger frame's first syndrome write. The 15 column
gaps, the 42 cycles of level-3 pool waits and the younger frame's pass at
level 3 were never above 0, so those checks have passed only with nothing to
count, and they stay in the bound as derived.
