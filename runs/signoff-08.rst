signoff-08: closure of the 48% outline
======================================

The frozen RTL (commit fbbd761) went through ``make final`` on 8 threads in
the outline that the floorplan now sizes at 48% utilization (runs place-21,
cts-11, route-10 and eco-04, with the floorplan of place-17 and the clock
script of cts-08), and then through the whole sign-off run with
``--record``, started at commit cb6ea8e, whose flow built the layout. The run took 20
minutes and ended::

  SIGNOFF PASS puttyroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures it wrote to ``runs/signoff.csv`` are the new record. A first
whole run of the same layout, signoff-07, had passed 25 checks with no
failure when the session that ran it stopped, and gave no verdict.

The faults check passed all six planted faults, with the two added in this
round among them: ``core_by_old_area`` (the floorplan check fails at 53.33%
on the core sized by the old area) and ``clock_buffer_weakened`` (the clock
report fails at a hold buffer put in place of a clock buffer).

Results
-------

=====================================  ==============  ==============
Figure                                 signoff-06      signoff-08
=====================================  ==============  ==============
Die                                    197.3 x 123.1   207.7 x 129.6
Die area                               24,294 um2      26,916 um2
Core area                              22,928 um2      25,477 um2
Utilization at the floorplan           53.30%          48.00%
Utilization, routed                    57.8%           52.1%
Placed cells, final                    65,159          65,215
Cell area                              9,628.5 um2     9,654.2 um2
Wire length                            446,193 um      447,469 um
Setup at SS, worst                     +58.4 ps        +49.9 ps
Hold at FF, worst                      +7.6 ps         +5.8 ps
Power at the workload, TT              44.94 mW        44.93 mW
Leakage at TT                          0.862 mW        0.862 mW
Static IR drop                         0.57%           0.72% (5.0 mV)
Clock skew, register pins, TT          not recorded    40.7 ps
Port registers from the mean, SS       not recorded    15.4 ps
Coverage, lines and branches           98.0%, 97.1%    98.0%, 97.1%
Mutants caught                         28 of 30,       29 of 30,
                                       19 of 20        19 of 20
=====================================  ==============  ==============

Sign-off's worst setup path is ``u_ecc_regs.frames_accepted[0]`` to itself:
the saturation test of a 32-bit statistics counter, a chain of 17 OR, NOR
and NAND gates whose result fans out to the counter's bits (the layout
tool's path, in ``eco_setup.rpt``). Its worst hold path is ``scan_in[2]`` to
the scan input of ``u_row_syndrome.accumulator[2][4]``, the first flip-flop
of a chain. The worst static drop moved from the syndrome RAMs to ``VSS``
at the SRAM clock buffer of ``u_data_bank2`` (5.0 mV, 0.72%); ``VDD`` reads
4.1 mV (0.59%) at the syndrome RAMs, release 1.0's worst point (0.57%). Read
from the IR check's node voltages of signoff-eco-02, the SRAM clock
buffers of cts-08 are the new hot spots: the BUFx12 of ``u_data_bank2``
reads 4.98 mV on ``VSS`` and that of ``u_data_bank1`` 3.96 mV on ``VDD``.
Both stand in the top row under their banks (y = 85.05 um, the banks' lower
edge at 85.44 um), at the mouths of the pin channels, where the rows are
cut short by the channels. The buffers of the other four SRAMs, a row lower
or beside the syndrome column, read 1.0 to 2.3 mV. The drop is about a
third of the 2% limit, so the buffers were not moved.

Clock report
------------

``make clock-report`` on the final DEF (the layout tool's own extraction and
timer, one session for each corner and mode)::

  clock report: slow clk registers 6825, insertion mean 287.1 ps, earliest 264.6 ps, latest 309.1 ps, skew 44.5 ps
  clock report: slow clk port registers 134, farthest from the mean 16.3 ps (u_stream_receiver.port_data[57]$_DFF_P_)
  clock report: slow axil_clk registers 71, insertion mean 294.1 ps, earliest 293.4 ps, latest 295.2 ps, skew 1.9 ps
  clock report: slow u_data_bank0.u_macro clock arrival 296.1 ps
  clock report: slow u_data_bank1.u_macro clock arrival 282.8 ps
  clock report: slow u_data_bank2.u_macro clock arrival 292.3 ps
  clock report: slow u_data_bank3.u_macro clock arrival 297.2 ps
  clock report: slow u_syn_ram0.u_macro clock arrival 296.5 ps
  clock report: slow u_syn_ram1.u_macro clock arrival 292.4 ps
  clock slew: PASS at SS in func mode, worst 53.7 ps at u_data_bank3.u_macro/clk, 10757 pins within 60.0 ps
  clock slew: PASS at SS in shift mode, worst 53.7 ps at u_data_bank3.u_macro/clk, 10757 pins within 60.0 ps
  clock slew: PASS at TT in func mode, worst 46.7 ps at u_data_bank3.u_macro/clk, 10757 pins within 60.0 ps
  clock slew: PASS at TT in shift mode, worst 46.7 ps at u_data_bank3.u_macro/clk, 10757 pins within 60.0 ps
  clock slew: PASS at FF in func mode, worst 43.4 ps at u_data_bank3.u_macro/clk, 10757 pins within 60.0 ps
  clock slew: PASS at FF in shift mode, worst 43.4 ps at u_data_bank3.u_macro/clk, 10757 pins within 60.0 ps

Worst endpoints
---------------

The ten worst setup endpoints at SS and hold endpoints at FF, functional
mode, from ``make slack-report`` on the final database (the layout tool's
own extraction and timer, one corner a session; sign-off read setup 12.7 ps
and hold 1.3 ps better)::

    Slack ps  Unit                Endpoint
        37.2  u_ecc_regs          u_ecc_regs.frames_accepted[0]$_SDFF_PP0_/D
        44.1  u_syn_ram1          u_syn_ram1.u_macro/addr_in[1]
        44.7  u_syn_ram0          u_syn_ram0.u_macro/addr_in[1]
        47.0  u_ecc_regs          u_ecc_regs.frames_accepted[23]$_SDFF_PP0_/D
        47.0  u_frame_sequencer   u_frame_sequencer.slot_corrected[1][15]$_SDFFE_PP0P_/D
        47.1  u_syn_ram1          u_syn_ram1.u_macro/addr_in[3]
        47.4  u_ecc_regs          u_ecc_regs.frames_accepted[19]$_SDFF_PP0_/D
        49.0  u_syn_ram0          u_syn_ram0.u_macro/addr_in[3]
        49.4  u_syn_ram1          u_syn_ram1.u_macro/addr_in[6]
        50.5  u_ecc_regs          u_ecc_regs.frames_dropped[1]$_SDFF_PP0_/D

    Slack ps  Unit                Endpoint
         4.5  u_row_syndrome      u_row_syndrome.accumulator[2][4]$_DFFE_PP_/SI
         6.2  u_axil_slave        u_axil_slave.awvalid$_DFF_P_/D
         6.4  top                 axil_core_rst_n$_DFF_P_/D
         6.7  u_axil_slave        u_axil_slave.arvalid$_DFF_P_/D
         6.7  u_axil_slave        u_axil_slave.wvalid$_DFF_P_/D
         6.9  u_axil_slave        u_axil_slave.wstrb[3]$_DFF_P_/D
         7.4  u_axil_slave        u_axil_slave.wstrb[1]$_DFF_P_/D
         8.5  u_corrector         u_corrector.op_bank[0][0]$_DFFE_PP_/SI
         8.6  u_corrector         u_corrector.entry_mask[7][26]$_DFFE_PP_/SI
         8.7  u_chien_search      u_chien_search.pass_ctx[0]$_DFFE_PP_/SI

The slack report first read the constraints before the extracted wires, so
the port budgets counted from the mean register arrival on estimated wires,
and it gave the ``scan_in[2]`` hold as 1.2 ps. It now reads them after the
SPEF, as sign-off does (commit 65a321d). The worst hold endpoints are the
first flip-flop of a scan chain and the AXI4-Lite input registers, each fed
from its pin over a short wire with a minimum input delay of 0.

Setup endpoints by unit and slack at SS, functional mode::

    Unit                    <0     <25     <50    <100    <200    <400   >=400
    top                      0       0       0       0      18      58      46
    u_axil_slave             0       0       0       0       1      33     106
    u_bm_solver              0       0       0       0       0     307     561
    u_chien_search           0       0       0      56       8     204    1312
    u_corrector              0       0       0      83     148     119    3590
    u_data_bank0             0       0       0       3      37      34       0
    u_data_bank1             0       0       0       5      37      32       0
    u_data_bank2             0       0       0       8      29      36       1
    u_data_bank3             0       0       0       3      35      35       1
    u_data_writer            0       0       0       0       4      64     210
    u_ecc_regs               0       0       3     100      80      18     273
    u_frame_sequencer        0       0       1       3     144     337    1489
    u_row_syndrome           0       0       0       0       0     314     906
    u_rs_decoder             0       0       0      44     469     455    1896
    u_stream_receiver        0       0       0       0       0      95     321
    u_syn_ram0               0       0       2      27      25      18       0
    u_syn_ram1               0       0       3      20      32      14       0

The syndrome RAMs' address inputs are still among the worst endpoints, as in
signoff-06, and the saturating counters of ``u_ecc_regs`` joined them. The
worst has 37 ps at SS in the layout tool's timing and 50 ps in sign-off's.

Rules
-----

The rtl check proved all but 111 of 21,514 compare points, and those rest on
20,000 random cycles. The mutant draw caught 29 of 30 and 19 of 20, with the
survivors listed in the testbench notes. Not run here: the project's own
checks, which ``make signoff`` runs after the sign-off run.
