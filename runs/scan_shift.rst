scan-shift: a pattern through every chain
=========================================

The placed netlist of Puttyroot-ECC holds 6,539 scan flip-flops in eight
chains, stitched after the first global placement. ``make scan-shift``
traces the chains in the netlist that placement writes after stitching and
repair (``layout/place.v``), then shifts a pattern through all eight at
once in a four-state simulation and checks that each ``scan_out`` gives it
back after exactly its chain's length.

Trace
-----

``scripts/scan_chains.py`` follows each chain from ``scan_in[k]`` to
``scan_out[k]`` through buffers and inverters. ASAP7's SDFH flops have only
QN, so a chain inverts at every flop, and repair put inverter pairs on some
scan nets. The script counts both and tells the bench whether each
``scan_out`` is true or inverted. It also fails where a chain forks, stops,
ends on the wrong port, changes clock without a lockup latch, or leaves a
scan flop out. Its lengths agree with the stitching lines of the placement
log.

=====  =====  ==========================  =========  ==========  ========  ===============
Chain  Flops  Clocks                      Inverters  Inversions  scan_out  Shift result
=====  =====  ==========================  =========  ==========  ========  ===============
0      818    clk                         52         870         true      834 bits, PASS
1      818    clk                         30         848         true      834 bits, PASS
2      818    clk                         2          820         true      834 bits, PASS
3      818    clk                         34         852         true      834 bits, PASS
4      818    71 axil_clk, then 747 clk   12         830         true      834 bits, PASS
5      818    clk                         50         868         true      834 bits, PASS
6      818    clk                         84         902         true      834 bits, PASS
7      813    clk                         28         841         inverted  839 bits, PASS
=====  =====  ==========================  =========  ==========  ========  ===============

Shift
-----

``tb/scan_shift_tb.sv`` holds ``scan_en`` high and every functional input
at 0, and runs both clocks at 5.0 ns with the same edges. Each chain gets
its own pseudo-random bits from a 16-bit LFSR. The run lasts twice the
longest chain plus 16 cycles (1,652), so every chain loads and unloads at
least its length plus 16 bits, and ``scan_out[k]`` is compared with the
bit driven exactly that many cycles earlier. Chain 4 begins with the
axil_clk flops and passes to clk through ``scan_lockup_4``, and it gives the
pattern back after 818 cycles, so the latch adds no cycle. The run was made
from commit cbfad6a on the placed netlist in the build folder (43,047 cells
and six macros).

Failing input
-------------

In a scratch copy of the netlist, the SI connections of the 400th flop of
chain 1 (``u_frame_sequencer.syn_buffer_value[30]``) and of chain 5
(``u_corrector.op_word[2][51]``) were swapped. Both chains keep 818 flops,
so a length check alone would pass. The trace of the copy fails with
``chain 1: ends at scan_out[5]``, and the simulation of the copy, given the
expected values of the good netlist, fails as well::

  scan_shift: chain 1 cycle 820: scan_out 1, expected 0 (bit 2 of the pattern)
  scan_shift: chain 1 fails, 434 of 834 bits wrong, first at cycle 820
  scan_shift: chain 5 fails, 434 of 834 bits wrong, first at cycle 820
  SCAN SHIFT FAIL
  scan_shift: FAIL (simulator exit 1)

Given chain 7 as true instead of inverted, the good netlist fails on all
839 bits of that chain.

Not checked
-----------

The routed netlist does not exist yet. The clock tree and hold repair will
add cells on the scan nets, so the check must be repeated on it, with
``SCAN_NETLIST`` pointed at that netlist. The simulation has no delays, so
hold in shift is left to timing analysis. Capture cycles and the SRAMs,
which are not on the chains, are not exercised.
