The top's DRC at sign-off
=========================

R24 is sign-off's ``drc`` check alone (``signoff run signoff/spray_top.toml --only drc -j 10``)
on R18's routed top (R12's tiles), from 7d0d407, whose top files name R18's GDS unchanged. It
ran for 2 h 10 min beside the other runs of the session. In the samples taken, sign-off's own
process held at most 11.8 GB and each window's deck 0.44 GB, so the deck itself does not need the
35.8 GB at which R18's first run was stopped.

The deck ran on 504 of the die's 2,520 windows. It left 270,029 markers in 18 rules that stock
blocks break too, which are not judged, and failed four rules that stock blocks do not break:

=========  =======================================================  ========
Rule       Description (the deck's)                                 Markers
=========  =======================================================  ========
V1.S.2     corner-to-corner spacing of V1 with M2 end-caps, 23 nm   112,841
V1.W.1     width of V1, 18 nm                                       84,968
V1.S.1     spacing of V1 on parallel M2 tracks, 27 nm               78,369
M1.S.1     spacing of M1 edges longer than 36 nm, 18 nm             7,404
=========  =======================================================  ========

Cause
-----

The markers lie inside both columns of tiles. Read back from the GDS at three of them (a KLayout
script), each holds a V1 cut of the top's rail via array (``via1_2_445392_18_1_12372``, 12,372
cuts along a whole row of the die) 6 nm from a cut of the tile's own rail array, so the two
overlap in slivers. The top's M1 rails run over the tiles because their rows were never cut:
tapcell cuts rows around macros only where a row holds no placed cell, and by then the
floorplan had placed the port buffers in the edge strips (in R23's floorplan, 1,956 of the top's
3,369 rows were left whole, each with ODB-0386). The tile's own sign-off (R12) had none of the four rules.

Fix
---

The top's floorplan cuts the rows around the tiles itself, before placing any cell, with a halo
of 0.3 um that leaves the edge strips 3.2 um of row for the port buffers (759a365). Run through
the floorplan stage against R23's views, it leaves no row and no M1 or M2 rail shape of VDD over
a tile, against 1,800 rows and 2,164 rail shapes in R23's floorplan (a scratch script over the
two databases). The routed top and its DRC are still to come.
