signoff-06: closure of the faster RS decoder at W = 64
======================================================

The RTL of commit fbbd761 (the RS decoder within 100 and 80 cycles,
CHIEN_WIDTH = 64, decode deadline 1,620 cycles and output latency 1,770)
went through ``make final`` on 8 cores (runs place-15 to eco-03) and then
through the whole sign-off run with ``--record``. The run took 28 minutes on
10 cores and ended::

  SIGNOFF PASS puttyroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures it wrote to ``runs/signoff.csv`` are the new record.

Cause and fix
-------------

The RS decoder grew from about 5,800 to 22,000 cells, and the block from
48,743 to about 60,000 placed cells. Sized at 48% utilization, the die would
have been 26,930 um2, above the specification's limit of 24,800. The
floorplan now sizes the core by area (22,930 um2 in 440 rows), which gives a
die of 197.3 x 123.1 um (24,294 um2, aspect 1.60) and 57.8% utilization
after routing. Routing had no overflow and no marker.

The routing ECO stage left its SPEF and reports of an earlier run standing
when no net needed rerouting, and the slack report first read that stale
SPEF (thousands of unknown nets). The stage now always extracts and reports
(commit 266c728).

A first pass, signoff-05 on commit 2232997 with a deadline of 1,670, passed
every check but two: the record, whose figures had moved, and three of the
four faults, whose copies rebuilt the final database over the planted fault
because the routing ECO script had an uncommitted change. Both passed here.

Results
-------

=====================================  ==============  ==============
Figure                                 signoff-04      signoff-06
=====================================  ==============  ==============
Setup at SS, worst                     +44.5 ps        +58.4 ps
Hold at FF, worst                      +5.5 ps         +7.6 ps
Placed cells, final                    54,245          65,159
Synthesized cells                      45,728          56,498
Die area                               23,795 um2      24,294 um2
Utilization, routed                    52.3%           57.8%
Power at the workload, TT              45.6 mW         44.9 mW
Leakage at TT                          0.858 mW        0.862 mW
Static IR drop                         0.58%           0.57%
Latency, throughput                    1,700, 3,805.8  1,770, 3,805.8
=====================================  ==============  ==============

The ten worst setup endpoints at SS and hold endpoints at FF, functional
mode, from ``make slack-report`` on the final database (the layout tool's
own extraction and timer, one corner a session; sign-off read setup 12 ps
better)::

    Slack ps  Unit                Endpoint
        46.7  u_syn_ram0          u_syn_ram0.u_macro/addr_in[0]
        48.4  u_syn_ram1          u_syn_ram1.u_macro/addr_in[0]
        49.6  u_syn_ram1          u_syn_ram1.u_macro/wd_in[38]
        50.0  u_syn_ram0          u_syn_ram0.u_macro/addr_in[3]
        50.3  u_syn_ram0          u_syn_ram0.u_macro/addr_in[5]
        51.7  u_syn_ram1          u_syn_ram1.u_macro/addr_in[3]
        51.9  u_syn_ram1          u_syn_ram1.u_macro/addr_in[5]
        54.1  u_syn_ram0          u_syn_ram0.u_macro/addr_in[4]
        54.9  u_corrector         u_corrector.entry_state[0][1]$_SDFFE_PP0P_/D
        55.8  u_syn_ram1          u_syn_ram1.u_macro/addr_in[4]

    Slack ps  Unit                Endpoint
         7.6  u_corrector         u_corrector.entry_ctx[1][10]$_DFFE_PP_/SI
         7.7  u_corrector         u_corrector.entry_ctx[4][11]$_DFFE_PP_/SI
         8.2  u_frame_sequencer   u_frame_sequencer.queue_syndromes[1][75]$_DFFE_PP_/SI
         8.2  u_rs_decoder        u_rs_decoder.omega[1][3][4]$_DFFE_PP_/SI
         8.4  u_frame_sequencer   u_frame_sequencer.queue_syndromes[0][69]$_DFFE_PP_/SI
         8.4  u_corrector         u_corrector.entry_ctx[4][8]$_DFFE_PP_/SI
         8.5  u_rs_decoder        u_rs_decoder.shadow[1][2][9]$_DFFE_PP_/SI
         8.6  u_rs_decoder        u_rs_decoder.shadow[1][5][6]$_DFFE_PP_/SI
         8.6  u_corrector         u_corrector.entry_mask[6][10]$_DFFE_PP_/SI
         8.7  u_frame_sequencer   u_frame_sequencer.slot_level1_failed[0][6]$_SDFFE_PP0P_/SI

Setup endpoints by unit and slack at SS, functional mode. The leakage
recovery is planned from it: the bulk of the Chien search, corrector,
sequencer and RS decoder has more than 200 ps::

    Unit                    <0     <25     <50    <100    <200    <400   >=400
    top                      0       0       0       0       7      69      46
    u_axil_slave             0       0       0       0       1      37     102
    u_bm_solver              0       0       0       0       1     255     612
    u_chien_search           0       0       0      50      14     213    1303
    u_corrector              0       0       0      39     191     112    3598
    u_data_bank0             0       0       0       2      31      41       0
    u_data_bank1             0       0       0       5      27      40       2
    u_data_bank2             0       0       0       2      29      41       2
    u_data_bank3             0       0       0       3      11      56       4
    u_data_writer            0       0       0       0       2      79     197
    u_ecc_regs               0       0       0     113      79      10     272
    u_frame_sequencer        0       0       0       4      54     345    1571
    u_row_syndrome           0       0       0       0       0     349     871
    u_rs_decoder             0       0       0      23     399     605    1837
    u_stream_receiver        0       0       0       0       0     109     307
    u_syn_ram0               0       0       1      19      48       3       1
    u_syn_ram1               0       0       2      24      39       3       1

Mutants: the draw caught 28 of 30 and 19 of 20, with the survivors listed in
the testbench notes. The rtl check proved all but 110 of 21,513 compare
points, and those rest on 20,000 random cycles. Not run here: the project's
own checks, which ``make signoff`` runs after the sign-off run.
