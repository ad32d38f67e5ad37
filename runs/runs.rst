Runs
====

Runs place-01 to place-09 were made from commit 2457bd1 with ``make place``,
the variants as their records describe. Later runs were made from commit
cf0723f (CHIEN_WIDTH = 80) with ``make place``, ``make cts`` and
``make route``. Slack is setup at SS and hold at FF, in the functional
constraints with ``scan_en`` left open as the flow reads them. It is measured
on estimated wires with ideal clocks after placement, on estimated wires with
the built tree after the tree, on global routes at global routing, and on
extracted wires after detailed routing.

========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============
Run       Netlist                      Stage             clk WNS  axil_clk WNS  TNS     Hold WNS  Overflow  DRC   Cell area  Placed cells
========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============
place-01  W = 64, flow defaults        placement         43.3     206.0         0       -40.7     none      none  6,805.4    43,047
place-02  W = 64, FAx1 allowed         placement         -6.7     215.2         -6.7    -41.0     none      none  6,265.3    38,700
place-03  W = 96, FAx1 allowed         placement         -82.4    197.8         -243.2  -40.5     none      none  7,225.6    45,883
place-04  W = 96                       placement         -24.7    175.2         -53.2   -40.3     none      none  7,876.1    50,830
place-05  W = 56                       placement         59.9     207.5         0       -40.8     none      none  6,832.6    43,503
place-06  W = 80                       placement         52.7     215.1         0       -40.9     none      none  7,555.6    48,810
place-07  W = 64, soft channels        placement         63.0     220.1         0       -40.5     none      none  6,812.1    42,677
place-08  W = 64, whole channels hard  global placement  failed   failed        failed  failed    none      none  failed     failed
place-09  W = 64, strips softened      placement         43.3     205.9         0       -40.9     none      none  6,805.4    43,047
place-10  W = 80                       placement         52.7     215.1         0       -40.9     none      none  7,555.6    48,810
cts-01    W = 80, SRAMs on leaf nets   clock tree        0.6      98.9          0       4.7       none      none  8,273.7    55,566
cts-02    W = 80, SRAM leaf buffers    clock tree        5.2      100.4         0       5.7       none      none  8,035.0    53,196
route-01  cts-01, stock adjustment     global routing    25.5     94.9          0       6.2       1,601     none  8,301.2    56,173
route-02  cts-01, 0.20 and 0.10        global routing    13.4     99.4          0       6.2       4         none  8,328.6    56,627
route-03  cts-02, 0.20 and 0.10        detailed routing  25.2     112.6         0       5.4       3         1     8,149.0    54,024
========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============

Slacks and TNS are in ps, cell area in um2. W is CHIEN_WIDTH. TNS is the
sum over both clocks. Cell area and placed cells leave out taps and macros.
Up to place-10, hold is left to the clock tree step. Overflow counts global
routing edges over the reserved capacity, and DRC the detailed router's
markers.

Records
-------

=====================================  ==========================================================
Record                                 Decision
=====================================  ==========================================================
``place-01.rst``                       First placement of the full design, the baseline of CI
``place-adders.rst``                   FAx1 is barred in synthesis and repair (place-02, place-03)
``place-width.rst``                    Cell counts by unit and by CHIEN_WIDTH (place-04 to place-06)
``place-channels.rst``                 Channel blockages stay hard through placement (place-07 to 09)
``checks-bad-inputs.rst``              The flow's checks and the floorplan check fail on bad input
``cts-01.rst``                         Each SRAM gets its own leaf clock buffer (cts-01, cts-02)
``route-01.rst``                       Global routing keeps less of M4 to M7 free (route-01 to 03)
``signoff-01.rst``                     First whole sign-off, on route-03, and the misses it left
=====================================  ==========================================================
