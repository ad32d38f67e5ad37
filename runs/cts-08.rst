cts-08: clock slew at every corner and the SRAM clock buffers
=============================================================

The clock report now reads the slew at every pin of both clock trees (ports,
buffers on both sides, clock gates, the lockup latch, registers and SRAM
clock pins) at SS, TT and FF in both modes, one session each, and fails over
the 60 ps of ``set_max_transition -clock_path``. Sign-off reads clock slew
at TT only, at register pins.

Read on the final layout of release 1.0 (signoff-06), the report failed at
both levels::

  clock slew: FAIL at SS in func mode, 106.4 ps at clock_sram_u_data_bank0_u_macro/Y, over the 60.0 ps limit (23 of 10753 pins over)
  clock slew: FAIL at TT in func mode, 70.9 ps at clock_sram_u_data_bank0_u_macro/Y, over the 60.0 ps limit (4 of 10753 pins over)
  clock slew: PASS at FF in func mode, worst 52.6 ps at u_data_bank0.u_macro/clk, 10753 pins within 60.0 ps

The register pins alone were within 47.5 ps at SS. Two causes were found:

- Each SRAM's own clock buffer was placed beside its pin, in the pin
  channel, which is a hard blockage while setup is repaired. Legalization
  moved it out of the channel, to the bank's lower corner, about 40 um from
  the pin, and it drove that wire and the 25 fF clock pin.
- The tree was built to 60 ps on placement estimates. Routed wires put
  clock gate and leaf buffer inputs at 62 to 68 ps at SS.

Each fix was tried on the placement of place-17 through detailed routing,
and read with the clock report on the routed DEF:

========  ===================================================  ===============  ========  ========================
Run       Clock script                                         Worst at SS      At TT     SRAM clock at SS
========  ===================================================  ===============  ========  ========================
cts-08    buffer returned to its pin after the channels are    84.5 ps, 19      63.9 ps   not read
          made soft
cts-09    tree built to 50 ps, feeds of over 40 um buffered,   50.2 ps, pass    34.8 ps   up to 172 ps after the
          BUFx12 at the SRAM                                                              register mean
cts-10    tree built to 50 ps, BUFx12 halfway between the      53.7 ps, pass    46.7 ps   within 10 ps of the
          feed and the pin                                                                register mean
========  ===================================================  ===============  ========  ========================

In cts-08 the SRAM buffers' inputs reached 68 to 79 ps, because the nearest
ungated leaf buffer stands 60 to 100 um from an SRAM clock pin, and a BUFx4
drove the pin itself at 84 ps. In cts-09 the buffers that the router put on
the long feeds clocked the SRAMs late (bank 0 at 537.9 ps against a register
mean of 366.1 ps) and moved the port registers 42.6 ps from the mean, over
sign-off's 30 ps. cts-10 keeps both wires short and adds one buffer level,
which the leaf buffer it replaces also had::

  clock report: slow clk registers 6825, insertion mean 287.1 ps, earliest 264.6 ps, latest 309.1 ps, skew 44.5 ps
  clock report: slow u_data_bank0.u_macro clock arrival 296.1 ps
  clock slew: PASS at SS in func mode, worst 53.7 ps at u_data_bank3.u_macro/clk, 10759 pins within 60.0 ps

cts-10's script is the one committed, and cts-11 is its run on place-21.
The planted fault ``clock_buffer_weakened`` (the BUFx4 clock buffer that
clocks the most registers given the hold buffer HB4xp67 of the same
footprint) makes the report fail at both levels, for example at 228.6 ps at
SS in the block.

Not covered: the clock report reads the slew that the layout tool's timer
gives on its own extraction, which is not sign-off's extraction.
