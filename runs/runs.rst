Runs
====

Every run below was made from commit 2457bd1 with ``make place``, the
variants as their records describe. Slack is measured after placement on
estimated wires with ideal clocks, setup at SS and hold at FF, in the
functional constraints with ``scan_en`` left open as the flow reads them.
Nothing was routed, so there are no overflow or DRC counts yet.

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
========  ===========================  ================  =======  ============  ======  ========  ========  ====  =========  ============

Slacks and TNS are in ps, cell area in um2. W is CHIEN_WIDTH. TNS is the
sum over both clocks. Cell area and placed cells leave out taps and macros.
Hold is left to the clock tree step, whose hold repair has not been run.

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
=====================================  ==========================================================
