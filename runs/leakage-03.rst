leakage-03: leakage recovery on the 48% closure
===============================================

``make leakage-eco`` took the closed database of signoff-08 (65,215 cells,
0.0% RVT and 0.5% SLVT) and swapped threshold voltages by slack with the
stage of leakage-01 and leakage-02, unchanged, on 8 threads. ``make views``
then wrote the hand-off views from the ECO database, which were committed
(commit 7e0d366), and the whole sign-off run of the ECO level with
``--record``, signoff-eco-02, started at commit 65a321d, took 21 minutes
and ended::

  SIGNOFF PASS puttyroot_eco: 31 passed; not applicable: antenna, levels, record

with frozen (the ports, pins, pin order, outline, placement, clock tree,
logic, and the wires and vias on M1 to M9 of signoff-08's final DEF) and
rebuilt (the committed LEF and three Liberty files) passing. Its leakage goal
is now the block's own leakage at TT in signoff-08, 0.862 mW (0.8616).

Plan
----

The stage's own log::

  leakage recovery: 1929 clock tree cells stay as they are
  leakage recovery: 63258 of 63258 logic cells can take RVT
  leakage recovery: start, setup 37.2 ps, hold 4.6 ps
  leakage recovery: floors setup 15.0 ps, hold 4.6 ps
  leakage recovery: all candidates RVT, setup -461.7 ps, hold 13.1 ps
  leakage recovery: first batch 34973 cells RVT, 0 reverted, setup 19.6 ps, hold 8.3 ps
  leakage recovery: batch 17, 463 tried, 11 kept, 56940 cells RVT, setup 15.0 ps, hold 8.3 ps
  leakage recovery: 34 of 270 SLVT cells now LVT
  leakage recovery: end, setup 15.0 ps, hold 8.3 ps, 56940 of 63258 logic cells RVT

With every logic cell RVT, setup at SS fell to -461.7 ps, so the stage made
the 34,973 cells that stay above the floors RVT at once and tried the rest
in 17 batches of up to 2,000 in decreasing order of slack, reverting the
cells on any path below 15 ps of setup or the starting hold. The first
four batches kept every cell, later ones reverted more, and batch 17 kept 11
of 463. Setup reached the floor of 15 ps at batch 10.

The slack histogram by unit at SS, from the stage's report, before and after
the swaps. Cells are counted by their worst setup slack; an unnamed gate
takes the unit of the nearest register that it feeds::

    Cells by worst setup slack at SS in ps and unit (before)
    unit                      <0    0-25   25-50  50-100 100-200 200-400   >=400 untimed
    clock tree                 0       0      16     167     318     658     770       0
    other                      0       0       0       5      12      55      17       6
    ports                      0       0       0       0      36     117      84       0
    u_axil_slave               0       0       0       0      11     246     193       6
    u_bm_solver                0       0       0       0       5    5354    2206      52
    u_chien_search             0       0       2    1761    6118    2501    2004     104
    u_corrector                0       0       0     670     864     882    3137     152
    u_data_bank0               0       0       0      40     247     132     519       0
    u_data_bank1               0       0       0      52     229     144      76       0
    u_data_bank2               0       0       0      74     221     147      51       0
    u_data_bank3               0       0       0      30     248     155      34       0
    u_data_writer              0       0       0       2      38     270     218       8
    u_ecc_regs                 0       0      29     361     336     271     282      10
    u_frame_sequencer          0       0      60     290     840    1445    1686      38
    u_row_syndrome             0       0       0       0       8    1499    2803      27
    u_rs_decoder               0       0       0     374    7962   11572    1778     108
    u_stream_receiver          0       0       1       5      29     537     248       1
    u_syn_ram0                 0       0      21     236     195      80     184       1
    u_syn_ram1                 0       0       0     119     185      61      65       4
    all                        0       0     129    4186   17902   26126   16355     517

    Cells by worst setup slack at SS in ps and unit (after)
    unit                      <0    0-25   25-50  50-100 100-200 200-400   >=400 untimed
    clock tree                 0     273     164     161     328     513     490       0
    other                      0       3       7      14      22      30      13       6
    ports                      0       0       0       1     140      12      84       0
    u_axil_slave               0       2       0     104     139      52     153       6
    u_bm_solver                0      51     157     865    2763    3257     472      52
    u_chien_search             0    1649    2734    3211    1961    1540    1291     104
    u_corrector                0     363     502     587     423    2311    1367     152
    u_data_bank0               0       0      52     225      76     577       8       0
    u_data_bank1               0      16      76     186      87     132       4       0
    u_data_bank2               0      73      55     149     158      57       1       0
    u_data_bank3               0      37      38     209     100      81       2       0
    u_data_writer              0       2      29      27      63     265     142       8
    u_ecc_regs                 0     185     367     173     162     197     195      10
    u_frame_sequencer          0     136     351     625     796    1351    1062      38
    u_row_syndrome             0       0      32      82     758    2607     831      27
    u_rs_decoder               0    1315    3589    6819    6990    2105     868     108
    u_stream_receiver          0       6      24      30     114     475     171       1
    u_syn_ram0                 0      17     170     254      70     137      68       1
    u_syn_ram1                 0       5      77     205      69      64      10       4
    all                        0    4133    8424   13927   15219   15763    7232     517

Results
-------

Cells by threshold voltage and unit, before and after, from the stage's
report (``make vt-mix-eco`` gives the same totals: 87.3% RVT, 0.4% SLVT)::

    Cells by threshold voltage and unit (before)
    unit                     LVT    SLVT     RVT   total   RVT%
    clock tree              1924       0       5    1929   0.3%
    other                     90       5       0      95   0.0%
    ports                    236       1       0     237   0.0%
    u_axil_slave             456       0       0     456   0.0%
    u_bm_solver             7615       2       0    7617   0.0%
    u_chien_search         12434      56       0   12490   0.0%
    u_corrector             5593     112       0    5705   0.0%
    u_data_bank0             936       2       0     938   0.0%
    u_data_bank1             499       2       0     501   0.0%
    u_data_bank2             493       0       0     493   0.0%
    u_data_bank3             467       0       0     467   0.0%
    u_data_writer            536       0       0     536   0.0%
    u_ecc_regs              1232      57       0    1289   0.0%
    u_frame_sequencer       4319      40       0    4359   0.0%
    u_row_syndrome          4334       3       0    4337   0.0%
    u_rs_decoder           21767      27       0   21794   0.0%
    u_stream_receiver        817       4       0     821   0.0%
    u_syn_ram0               712       5       0     717   0.0%
    u_syn_ram1               434       0       0     434   0.0%
    all                    64894     316       5   65215   0.0%

    Cells by threshold voltage and unit (after)
    unit                     LVT    SLVT     RVT   total   RVT%
    clock tree              1924       0       5    1929   0.3%
    other                      5       4      86      95  90.5%
    ports                      0       0     237     237 100.0%
    u_axil_slave               2       0     454     456  99.6%
    u_bm_solver                5       0    7612    7617  99.9%
    u_chien_search          2223      49   10218   12490  81.8%
    u_corrector              498      83    5124    5705  89.8%
    u_data_bank0              42       0     896     938  95.5%
    u_data_bank1              66       0     435     501  86.8%
    u_data_bank2              27       0     466     493  94.5%
    u_data_bank3              39       0     428     467  91.6%
    u_data_writer              7       0     529     536  98.7%
    u_ecc_regs               144      54    1091    1289  84.6%
    u_frame_sequencer        404      35    3920    4359  89.9%
    u_row_syndrome            12       1    4324    4337  99.7%
    u_rs_decoder            2149       5   19640   21794  90.1%
    u_stream_receiver         21       1     799     821  97.3%
    u_syn_ram0               247       4     466     717  65.0%
    u_syn_ram1               219       0     215     434  49.5%
    all                     8034     236   56945   65215  87.3%

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
RVT, ``make vt-mix-eco``                 0.0% (5)        87.3% (56,945)
SLVT                                     0.5% (316)      0.4% (236)
Setup, both modes, SS, sign-off          +49.9 ps        +19.1 ps
Hold, both modes, FF, sign-off           +5.8 ps         +7.9 ps
Setup, func, SS, stage report            +37.2 ps        +15.0 ps
Hold, func, FF, stage report             +4.5 ps         +8.3 ps
Setup, shift, SS, stage report           +2,112.4 ps     +2,056.6 ps
Hold, shift, FF, stage report            +4.5 ps         +8.3 ps
Leakage at TT, sign-off                  0.862 mW        0.798 mW
Of it, standard cells                    0.088 mW        0.025 mW
Power at the workload, TT, sign-off      44.93 mW        44.33 mW
Static IR drop, sign-off                 0.72%           0.71%
=======================================  ==============  ==============

The before column of sign-off figures is signoff-08 and the after column
signoff-eco-02. Sign-off times both modes together and gives one worst slack
for each check. The standard cells' leakage is summed from the power check's
instance lists, with the six SRAMs' 0.773 mW taken out.

The ten worst setup endpoints at SS and hold endpoints at FF after the ECO,
functional mode, from ``make slack-report`` on the ECO database (the layout
tool's own extraction and timer)::

    Slack ps  Unit                Endpoint
        15.0  u_rs_decoder        u_rs_decoder.correction[1][3][5]$_DFFE_PP_/D
        15.1  u_rs_decoder        u_rs_decoder.omega[1][5][2]$_DFFE_PP_/D
        15.2  u_chien_search      u_chien_search.root_flags[9]$_DFFE_PP_/D
        15.3  u_ecc_regs          u_ecc_regs.frames_dropped[7]$_SDFF_PP0_/D
        15.3  u_rs_decoder        u_rs_decoder.flag_root[1][4]$_DFFE_PP_/D
        15.3  u_rs_decoder        u_rs_decoder.correction[1][2][4]$_DFFE_PP_/D
        15.4  u_ecc_regs          u_ecc_regs.frames_dropped[11]$_SDFF_PP0_/D
        15.5  u_chien_search      u_chien_search.root_flags[15]$_DFFE_PP_/D
        15.5  u_chien_search      u_chien_search.root_flags[36]$_DFFE_PP_/D
        15.5  u_corrector         u_corrector.entry_state[0][1]$_SDFFE_PP0P_/D

    Slack ps  Unit                Endpoint
         8.3  u_corrector         u_corrector.op_bank[0][0]$_DFFE_PP_/SI
         8.6  u_rs_decoder        u_rs_decoder.correction[0][9][8]$_DFFE_PP_/SI
         9.2  u_stream_receiver   u_stream_receiver.next_index[2]$_SDFFE_PP0P_/SI
         9.7  u_rs_decoder        u_rs_decoder.correction[0][5][1]$_DFFE_PP_/SI
         9.8  u_stream_receiver   u_stream_receiver.beat_index[1]$_SDFFE_PP0P_/SI
        10.3  u_corrector         u_corrector.entry_ctx[7][6]$_DFFE_PP_/SI
        10.5  u_rs_decoder        u_rs_decoder.lambda[1][0][7]$_DFFE_PP_/SI
        10.9  u_corrector         u_corrector.op_word[1][25]$_DFFE_PP_/SI
        11.0  u_corrector         u_corrector.m_axis_tdata[39]$_DFFE_PP_/SI
        11.3  u_rs_decoder        u_rs_decoder.correction[0][1][0]$_DFFE_PP_/SI

Sign-off's worst setup path after the ECO runs from the sequencer's
``rs_level[1]`` to the RS decoder's ``omega[1][6][1]``, and its worst hold
path ends at the scan input of ``u_corrector.op_bank[0][0]``. Leakage at TT
fell by 7% only, as in leakage-02, because the SRAMs' views give 0.773 mW of
it; the standard cells' own leakage fell from 0.088 to 0.025 mW, by 72%.
Both planted faults of the ECO level failed their checks as they should,
so the faults check passed: ``rvt_shortfall`` (the Vt mix under the 35%
floor) and ``clock_buffer_weakened`` (the clock report over 60 ps).

Not done: no SLVT cell was traded for more RVT elsewhere, since the floor of
35% was passed by 52 points without it. The antenna check does not apply on
this kit.
