place-adders: FAx1 barred
=========================

Synthesis maps many three-input XORs of the Chien slices and the BM solver
onto FAx1, the kit's only full adder, whose sum output drives weakly. With
FAx1 allowed, the Chien paths from ``base`` to ``root_flags`` missed after
placement, because repair cannot size FAx1 up, and three of them in a row
took 387 ps at SS. From place-03 (W = 96)::

  _61379_/Y (AO32x1, SLVT), fanout 4                      94.5   414.4
  _69117_/SN (FAx1)                                      133.0   547.5
  _69118_/SN (FAx1), slew 159 ps                         152.5   700.0
  _69119_/SN (FAx1)                                      101.4   801.4
  u_chien_search.root_flags[92]$_DFFE_PP_/D                      932.9
  slack                                                          -82.4

``FAx1*`` was therefore added to the cells that neither synthesis nor
repair may use (``DONT_USE_CELLS`` in the Makefile). The XORs become XOR2 and
XNOR2 cells of two drive strengths.

================  ==========  ============  =========  ===========  ============
Run               W           FAx1          WNS clk    TNS (ps)     Placed cells
================  ==========  ============  =========  ===========  ============
place-02          64          allowed       -6.7       -6.7         38,700
place-01          64          barred        +43.3      0            43,047
place-03          96          allowed       -82.4      -243.2       45,883
place-04          96          barred        -24.7      -53.2        50,830
================  ==========  ============  =========  ===========  ============

The bar costs 11% more placed cells and 9% more cell area, and gains 50 to
58 ps of setup slack at placement. HAxp5 was already barred by the
platform's bar on ``*xp*`` cells. Not checked: the effect after the clock
tree and routing, which do not exist yet.
