place-width: cells by unit and by CHIEN_WIDTH
=============================================

The plan sizes the block at about 48,000 placed cells and lets CHIEN_WIDTH
move between 56 and 96 to reach it. These runs measure the count at commit
2457bd1.

Cells by unit
-------------

``make synth-units`` synthesizes with every module kept apart, so that cells
can be counted by unit. Kept borders stop optimization across units, so this
run has 45,975 cells where the flat netlist of place-01 has 40,433. Read the
table for the shares, not the totals.

=====================  ======  ===========  ==============
Unit                   Cells   Area (um2)   Plan estimate
=====================  ======  ===========  ==============
Chien search (slices)  13,028  2,007.0
Chien search (rest)    3,245   531.7
Chien search, total    16,273  2,538.7      24,000
BM solver              7,367   946.2        6,000
RS decoder             5,808   831.7        5,000
Corrector              5,637   1,042.2      2,000
Row syndrome unit      4,390   657.0        6,000
Frame sequencer        3,633   556.8        1,500
Register file          1,203   159.4        1,500 with the slave
Stream receiver        582     88.3         600
Data writer            523     77.0         900
Top level              335     37.9
AXI4-Lite slave        213     31.7
=====================  ======  ===========  ==============

By CHIEN_WIDTH
--------------

Each width was run through ``make place`` with the flow's defaults.

=======  ===========  ==============  ============  ======================
W        Run          Synth cells     Placed cells  WNS clk at placement
=======  ===========  ==============  ============  ======================
56       place-05     41,066          43,503        +59.9 ps
64       place-01     40,433          43,047        +43.3 ps
80       place-06     45,629          48,810        +52.7 ps
96       place-04     47,448          50,830        -24.7 ps
=======  ===========  ==============  ============  ======================

Of the three widths that the specification schedules (56, 64 and 96), 96
comes nearest to 48,000 placed cells, 2,830 over, against 4,953 under at 64.
W = 80 would come nearer still (810 over), but the specification gives no
schedule for it. W = 56 has 633 more flat cells than 64. Counted by unit, its Chien
slices have 2,089 fewer cells and its corrector 1,340 more (6,977), because a
pass of 56 positions can touch two data words, and the flat optimization
gains less at 56. At 96 the worst
paths are the Chien search's again, from ``base`` to ``root_flags``, 24.7 ps
short before repair, which is inside the placement target of -45 ps. The
width is left at its default of 64 until the choice is made.

Not checked: the counts after the clock tree and hold repair, which add
cells, and timing at any width beyond placement.
