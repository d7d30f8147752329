Both levels rebuilt on an empty build folder, and the top's hand-off views
=========================================================================

R36 built the tile and then the top from the committed flow (9c6c9a3 and the views change that
follows it) on an empty build folder, since the build folder of R33 to R35 was not on this
machine. It is the first top against R35's tile views. It also ran the new ``top-views`` target,
which writes the top's LEF and its Liberty for each corner.

The tile
--------

The tile repeated R33's stages and R35's repair stage to the cell: -0.2 ps after placement,
-46.4 ps (TNS -9.5 ns) after the tree, -67.8 ps (TNS -21.7 ns) and 125,836 cells after
global-route repair, and a detailed route of six passes (4,826, 3,313, 126, 1 and 0 violations
after the first) in 43 min 10 s at twelve threads, 38.1 GB at its peak. The repair stage swapped
1,853, 247 and 15 cells for setup and 602 for hold, 2,720 in all, and routed nothing; the written
database reads -27.7 ps at SS (TNS -558.7 ps), as R35's did, with 10,712 SLVT cells (8.5%), a cell
area of 16,427.2 um2 and a utilization of 52.3%. R35's sign-off run therefore stands for this tile.

Times (one flow at a time, twelve threads in detailed routing and four elsewhere): synthesis
3 min, floorplan 2, placement and its repair 46, clock tree 34, global route and repair
30, detailed route 47, repair stage with its extractions 35, final stage and GDS 5, and the
three Liberty views and the LEF 8.

``signoff run signoff/spray_tile.toml --only parasitics,ir -j 4`` on this tile, for the own
checks that read sign-off's outputs: parasitics pass (801 s), ir passes with 0.590% on VDD and
0.674% on VSS against 0.8% (1,573 s), as in R35.

The tile's views give a mean arrival of ``clk_core`` at its registers of 268.8 ps at SS,
215.7 ps at TT and 186.4 ps at FF (``views/spray_tile_CORNER.insertion.txt``); the FF Liberty's
clock pin has a ``min_clock_tree_path`` of 169.1 ps (rise) and a ``max_clock_tree_path`` of
208.1 ps (rise).

The top
-------

Against R35's tile views, from synthesis: 26,314 cells after placement (+17.8 ps on ``tm_clk``,
+24.0 ps on ``clk_core``), 37,944 after the clock tree, 38,319 after global-route repair
(-29.2 ps on ``clk_core``, TNS -0.198 ns, ``tm_clk`` -13.6 ps). Detailed route: seven passes
(9,458, 868, 546, 60, 25, 17 and 0 violations) in 38 min 56 s at twelve threads, 36.8 GB at its
peak; R34 took nine passes and 51 min 32 s.

The repair stage's timing of the routed top on its extracted wires, both corners loaded, before
and after its threshold-voltage swaps (564 for setup, then 37 and 11 hold cells slowed, 585 cells
in all, 0 wires changed):

===============  ==========  ==========  ==========
Figure           R36 before  R36 after   R34 after
===============  ==========  ==========  ==========
setup, SS        -81.3 ps    0.0 ps      +0.1 ps
setup TNS        -1.79 ns    0           0
hold, SS         -31.9 ps    -31.9 ps    -28.3 ps
hold, FF         -71.9 ps    -71.9 ps    -89.4 ps
hold TNS         -70.7 ns    -70.7 ns    -
===============  ==========  ==========  ==========

The worst setup path before the swaps was on ``tm_clk`` (-81.3 ps, ``clk_core`` -9.8 ps). Of
3,480 hold paths under 10 ps, 3,448 had no cell that the stage may slow. The final stage read
38,319 cells, 2,201 SLVT (5.7%). Stage times: synthesis under a minute, floorplan 7 min, placement
8, clock tree 8, global route and repair 8, detailed route 42, repair stage with its
extractions 4, final stage and GDS 4.

``runs/spray_top_route.png`` is this top's final layout, drawn by ``flow/lib/layout_image.py``.

The top's views
---------------

``make -j4 top-views`` wrote the top's LEF and its Liberty at SS, TT and FF from the final
database and SPEF, one session each, in about two minutes (the first attempt stopped at once,
since ``TOP_VIEWS`` was set after the line that used it). The LEF is a block of 525.096 by
656.37 um. Each Liberty is written by OpenSTA's ``write_timing_model`` from an SDC without
drivers, and a file beside it gives each clock's mean arrival at the top's own registers:

======  ==================  ==============================  ==============================
Corner  mean arrival (ps)   clk_core tree path, min / max   tm_clk tree path, min / max
                            (rise, ps)                      (rise, ps)
======  ==================  ==============================  ==============================
SS      clk_core 694.6,     631.5 / 482.2                   451.3 / 614.7
        tm_clk 586.5
TT      519.8, 454.2        468.5 / 386.2                   338.4 / 494.3
FF      424.6, 381.8        377.2 / 333.3                   277.9 / 427.4
======  ==================  ==============================  ==============================

``tm_clk``'s tree paths bracket its mean. ``clk_core``'s maximum lies below its minimum at every
corner; it is close to the arrival at the tiles' clock pins, so the writer seems to leave out
the tiles' own trees, but that was not checked. The fault is listed as an open item, and the
integration notes point the chip top to the mean-arrival files.

Not run
-------

Of sign-off's checks only parasitics ran on R36's top (``--only parasitics -j 4``, pass, 924 s).
Its power and IR checks need the virus run on the final netlist first, and they would not have
ended before this run had to stop, so the IR check at clock cells, which reads both levels'
voltage files, did not run either.

The own skew check ran at FF alone (``make check-skew OWN_FLAT_CORNERS=FF OWN_FLAT_THREADS=4``)
on sign-off's netlists and SPEF of R36's top and tile, every driver with a load annotated, 89,124
registers, all clocked, in 24 minutes: ``clk_core`` skew 152.7 ps against 100 ps, from the top's
``local_load[4]`` (earliest) to one of tile 2's in-flight count registers (latest). R32 with
R30's tiles read 270.0 ps at FF. Skew at SS and flat timing were not run.
