route-01: global routing overflow west of the centre
====================================================

``make route`` routes globally on M2 to M7, repairs timing on the global
routes, and routes in detail only when the global routes fit and setup is no
worse than -30 ps at SS. The runs below took the clock tree databases of
cts-01 (route-01, route-02) and cts-02 (route-03).

Cause
-----

With the stock adjustment, which keeps a quarter of every layer free,
route-01 stopped at the gate::

  [INFO GRT-9010] 3603 gcell edges exceed the adjusted capacity by 3696 tracks; all have free tracks.
  route: global overflow 1601, setup WNS 25.5 ps, hold WNS 6.2 ps

The congestion report put 97% of the overflow between x = 40 and 100 um and
y = 20 and 80 um, in the Chien and BM logic west of the centre, and 74% of it
on horizontal edges. Every edge still had free tracks, so the quarter held
back on M4 to M7, where no pin needs access, was what overflowed.

Fix
---

A fifth of M2 and M3 is now kept for pin access and a tenth above. On the
same database, a flat 0.15 left 68 edges and 0.25 below with 0.10 above left
24. route-02 (0.20 and 0.10) left 4. With the SRAM clock fix of cts-02 and
its 2,400 fewer hold buffers, route-03 left 3 edges, each one track over the
reserve, at (67 to 79 um, 41 to 44 um)::

  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  route: global overflow 3, setup WNS 24.9 ps, hold WNS 5.9 ps

Those three edges were let through to detailed routing (``route_max_overflow``
in the flow settings), which deviates from the rule of routing in detail only
without overflow. Detailed routing took 16 seconds on 8 threads and left one
spacing marker::

  violation type: Metal Spacing
    srcs: net:_06620_ inst:u_syn_ram1.u_macro
    bbox = (39.9060, 99.3600) - (39.9300, 99.4080) on Layer M4

========  ===============  ===========================  ==============  ===========  ========  ======
Run       Tree             Adjustment                   Overflow edges  Setup WNS    Hold WNS  DRC
========  ===============  ===========================  ==============  ===========  ========  ======
route-01  cts-01           0.25 on M2 to M7             1,601           +25.5 ps     +6.2 ps   not run
route-02  cts-01           0.20 on M2, M3, 0.10 above   4               +13.4 ps     +6.2 ps   not run
route-03  cts-02           0.20 on M2, M3, 0.10 above   3               +25.2 ps     +5.4 ps   1
========  ===============  ===========================  ==============  ===========  ========  ======

Setup and hold of route-03 are on extracted wires after detailed routing
(SS and FF). The routed wire is 491,468 um, none above M7.

Open
----

The three edges and the spacing marker at the syndrome column's pins remain.
Spreading the cells at (67 to 79 um, 41 to 44 um) in placement should clear
the first. The marker needs an ECO reroute of net ``_06620_``.
