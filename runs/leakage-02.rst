leakage-02: leakage recovery on the closure of signoff-06
=========================================================

``make leakage-eco`` took the closed database of signoff-06 (commit fbbd761,
65,159 cells, 0.0% RVT and 0.6% SLVT) and swapped threshold voltages by
slack with the stage of leakage-01, unchanged. It ran on 4 threads and took
under a minute to the ECO's GDS. ``make views`` then wrote the hand-off
views from the ECO database, and the whole sign-off run of the ECO level,
signoff-eco-01, ended::

  SIGNOFF PASS puttyroot_eco: 31 passed; not applicable: antenna, levels, record

with frozen (26 items: ports, pins, pin order, outline, placement, clock
tree, logic, and the wires and vias on M1 to M9) and rebuilt (the committed
LEF and three Liberty files) passing. The run reported 57,212 cells resized
and none added, removed or moved, and no net rerouted.

Plan
----

The slack histogram by unit at SS, from the stage's report, before the
swaps. Cells are counted by their worst setup slack; an unnamed gate takes
the unit of the nearest register that it feeds::

    Cells by worst setup slack at SS in ps and unit (before)
    unit                      <0    0-25   25-50  50-100 100-200 200-400   >=400 untimed
    clock tree                 0       0      13     167     307     675     765       0
    other                      0       0       0       5      12      62      23       6
    ports                      0       0       0       0       6     142      84       0
    u_axil_slave               0       0       0       2      14     232     184      15
    u_bm_solver                0       0       0       0      27    5016    2611      51
    u_chien_search             0       0       0    1628    6372    2267    1992      54
    u_corrector                0       0       0     460     957     886    3200     119
    u_data_bank0               0       0       0      37     240     174     558       0
    u_data_bank1               0       0       0      50     220     171      88       0
    u_data_bank2               0       0       0      28     234     175      21       0
    u_data_bank3               0       0       0      32      80     248     172       0
    u_data_writer              0       0       0       3      17     337     184       6
    u_ecc_regs                 0       0       0     419     398     211     273      11
    u_frame_sequencer          0       0      25     334     657    1507    1625      28
    u_row_syndrome             0       0       0       0       4    1578    2656      17
    u_rs_decoder               0       0       0     380    7179   12419    1744      67
    u_stream_receiver          0       0       0       5      15     683     292       0
    u_syn_ram0                 0       0      14     177     358      28     137       1
    u_syn_ram1                 0       0       6     151     282       7      38       4
    all                        0       0      58    3878   17379   26818   16647     379

Every logic cell could take RVT in footprint. With all of them RVT, setup
at SS was -399.9 ps, and the cells of 100 to 200 ps of slack grew by 12.8 ps
on average, so the stage swapped the 26,000 cells that stay above the
floors with every candidate RVT at once, and the rest in batches of 2,000 in
decreasing order of slack, reverting the cells on any path below 15 ps of
setup or 5 ps of hold. Seventeen batches kept 57,166 cells RVT. No cell was
made SLVT.

Results
-------

Cells by threshold voltage and unit, before and after::

    Cells by threshold voltage and unit (before)
    unit                     LVT    SLVT     RVT   total   RVT%
    clock tree              1920       0       7    1927   0.4%
    other                    100       8       0     108   0.0%
    ports                    232       0       0     232   0.0%
    u_axil_slave             447       0       0     447   0.0%
    u_bm_solver             7702       3       0    7705   0.0%
    u_chien_search         12239      74       0   12313   0.0%
    u_corrector             5529      93       0    5622   0.0%
    u_data_bank0            1007       2       0    1009   0.0%
    u_data_bank1             528       1       0     529   0.0%
    u_data_bank2             456       2       0     458   0.0%
    u_data_bank3             529       3       0     532   0.0%
    u_data_writer            546       1       0     547   0.0%
    u_ecc_regs              1247      65       0    1312   0.0%
    u_frame_sequencer       4082      94       0    4176   0.0%
    u_row_syndrome          4253       2       0    4255   0.0%
    u_rs_decoder           21758      31       0   21789   0.0%
    u_stream_receiver        993       2       0     995   0.0%
    u_syn_ram0               703      12       0     715   0.0%
    u_syn_ram1               487       1       0     488   0.0%
    all                    64758     394       7   65159   0.0%

    Cells by threshold voltage and unit (after)
    unit                     LVT    SLVT     RVT   total   RVT%
    clock tree              1920       0       7    1927   0.4%
    other                      7       4      97     108  89.8%
    ports                      0       0     232     232 100.0%
    u_axil_slave               4       0     443     447  99.1%
    u_bm_solver               31       0    7674    7705  99.6%
    u_chien_search          2101      52   10160   12313  82.5%
    u_corrector              420      53    5149    5622  91.6%
    u_data_bank0              39       1     969    1009  96.0%
    u_data_bank1              59       0     470     529  88.8%
    u_data_bank2              18       0     440     458  96.1%
    u_data_bank3              63       0     469     532  88.2%
    u_data_writer             10       0     537     547  98.2%
    u_ecc_regs               237      52    1023    1312  78.0%
    u_frame_sequencer        389      38    3749    4176  89.8%
    u_row_syndrome             4       0    4251    4255  99.9%
    u_rs_decoder            2043       3   19743   21789  90.6%
    u_stream_receiver         15       1     979     995  98.4%
    u_syn_ram0               157      11     547     715  76.5%
    u_syn_ram1               254       0     234     488  48.0%
    all                     7771     215   57173   65159  87.7%

Slack histogram by unit at SS after the swaps::

    Cells by worst setup slack at SS in ps and unit (after)
    unit                      <0    0-25   25-50  50-100 100-200 200-400   >=400 untimed
    clock tree                 0     262     203     190     360     411     501       0
    other                      0       2      11      13      23      40      13       6
    ports                      0       0       0       3     127      18      84       0
    u_axil_slave               0       4       0      49     183      38     158      15
    u_bm_solver                0      17      39     313    2929    3817     539      51
    u_chien_search             0    1582    2698    3373    1922    1405    1279      54
    u_corrector                0     213     456     616     574    2480    1164     119
    u_data_bank0               0      30     150     134      72     479     144       0
    u_data_bank1               0      17     109     185      74     120      24       0
    u_data_bank2               0      22     103     193      70      65       5       0
    u_data_bank3               0       0      44     128     150     203       7       0
    u_data_writer              0       3       2       7     109     274     146       6
    u_ecc_regs                 0     144     344     273     177     194     169      11
    u_frame_sequencer          0     185     422     652     652    1351     886      28
    u_row_syndrome             0       9       8     100     827    2621     673      17
    u_rs_decoder               0    1193    3846    6823    6828    2115     917      67
    u_stream_receiver          0      10      19      56     104     632     174       0
    u_syn_ram0                 0      46     195     261      68     127      17       1
    u_syn_ram1                 0      35      55     278      77      39       0       4
    all                        0    3774    8704   13647   15326   16429    6900     379

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
RVT, ``make vt-mix-eco``                 0.0% (7)        87.7% (57,173)
SLVT                                     0.6% (394)      0.3% (215)
Setup, func, SS, sign-off                +58.4 ps        +20.0 ps
Hold, func, FF, sign-off                 +7.6 ps         +8.9 ps
Setup, func, SS, stage report            +46.7 ps        +15.1 ps
Hold, func, FF, stage report             +7.6 ps         +8.5 ps
Setup, shift, SS, stage report           +2,088.0 ps     +2,018.0 ps
Hold, shift, FF, stage report            +7.6 ps         +8.5 ps
Leakage at TT, sign-off                  0.862 mW        0.798 mW
Power at the workload, TT, sign-off      44.94 mW        44.34 mW
Static IR drop, sign-off                 0.57%           0.57%
=======================================  ==============  ==============

The before column of sign-off figures is signoff-06 and the after column
signoff-eco-01. Sign-off times both modes together and gives one worst slack
for each check. Leakage fell by 7% only, because the six SRAMs' Liberty views
give 0.773 mW of it. The standard cells' own leakage, from the power check's
instance lists, fell from 0.089 mW to 0.025 mW.

Not done: no SLVT cell was traded for more RVT elsewhere, since the floor of
35% was passed by 52 points without it. The antenna check does not apply on
this kit.
