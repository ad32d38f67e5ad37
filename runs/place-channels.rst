place-channels: channel blockages stay hard through placement
=============================================================

Each SRAM pin edge faces a channel of 10 um (20 um where the two bank pairs
meet). The specification keeps logic out of the channels and lets only the
buffers of the SRAM pins stand there.

Soft placement blockages over the channels did not keep logic out. Global
placement spread cells into them, and the floorplan check failed on
place-07::

  FAIL  keep-outs: 129 logic cells other than buffers and ties in the channels (_40940_, _41780_, _41781_)

Hard blockages over the whole channel stopped the legalizer instead
(place-08), because the channels' tap and end cells are fixed and lie under
them::

  [WARNING DPL-9532] 940 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_268_4_Right_4.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan script now blocks each channel in strips between its tap
columns and leaves them hard through placement. place-01 has no logic cell in
a channel. place-09 softened the strips once the logic was legal, as the
clock tree step will do before hold repair, and its channels also stayed free
of logic, with the same slack.

========  ==================================  ========================  =========
Run       Channels                            Logic cells in channels   WNS clk
========  ==================================  ========================  =========
place-07  soft                                129                       +63.0 ps
place-08  hard, whole channel                 legalization failed
place-01  hard strips                         0                         +43.3 ps
place-09  hard strips, soft after legalizing  0                         +43.3 ps
========  ==================================  ========================  =========

The soft channels gave 19.7 ps more slack, since logic near the SRAM pins
shortens the bank paths. That gain was not taken, because the channels must
keep their tracks for the pin escapes and the hold buffers of the SRAM
inputs. Routing congestion in the channels is not measured yet, as nothing
has been routed.
