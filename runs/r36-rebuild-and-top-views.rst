Both levels rebuilt on an empty build folder, and the top's hand-off views
==========================================================================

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

Sign-off
--------

``signoff run signoff/spray_tile.toml --record -j 4`` ran on R36's tile at a28d0d6, every check,
both modes, in 2 h 2 min beside the top's runs below. Verdict SIGNOFF OPEN: 25 checks pass,
size and slack are open, with R35's figures to the digit (setup -27.7 ps at SS in func over 79
of 21,212 endpoints, TNS -0.56 ns; hold -3.0 ps at FF on 9 endpoints; IR 0.674% on VSS against
0.8%; 80.26 mW), so ``runs/signoff.csv`` came out unchanged. DRC passes (66 of 330 windows), as
do LVS, gatesim, rtl, mutants and clocks.

The top's run at a28d0d6, with every check but drc, rtl, levels and the function checks (bench,
coverage, mutants, gatesim), ran twice beside the tile's and was stopped both times by the
kernel's out-of-memory killer, which took sign-off's own process: at 5 minutes, while two
scratch sessions of the views script (5 GB each) also ran, and at 87 minutes, after every check but
ir and routing had ended, when the machine's 47 GB were in use. ``--only ir,routing -j 6`` then
ran alone in a folder of its own (``build/signoff/spray_top_ir``, 52 min, of which ir 37 min
with its own power run). ``--only levels`` ran after
the tile's whole run.

=============  ========  ================================================================
Check          Result    Figures
=============  ========  ================================================================
slack          open      setup met at SS (0.0 ps), TT (+110.1 ps) and FF (+161.6 ps) in
                         func, and in shift; hold -33.9 ps at SS (317 of 12,926
                         endpoints, ``rl_load[191]`` into ``u_loads.remote_q[191]``),
                         -32.7 ps at TT (1,442, ``ing2_valid[0]`` into tile 2) and -69.5 ps
                         at FF (2,101, TNS -58.35 ns, ``ing2_valid[0]`` into tile 2), in
                         func and shift
clocks         open      port skew: ``clk_core`` 50.4 ps at TT and 56.6 ps at FF against
                         42 ps (2 of 1,044 port registers over at each, ``bc_load[1023]``
                         late; SS within); ``tm_clk`` 121.2 ps at SS, 106.9 ps at TT and
                         97.3 ps at FF against 45.5 ps (2, 2 and 1 of 2,050 over, the cell
                         bus's free stage-1 valid register ``u_cellbus.valid1_q`` early)
electrical     open      slew over 0.32 ns on 13 pins at SS (worst 0.348 ns at
                         ``cr_bytes[173]``'s D pin) and 9 at FF (worst 0.323 ns at
                         ``u_loads.remote_q[155]``'s scan enable), func and shift
routing        pass      no open or short, the technology LEF's rules hold
ir             open      2.45% on VDD (17.1 mV at tile 6's supply pins, 412.6, 244.0 um)
                         and 2.66% on VSS (18.6 mV at tile 3's, 112.5, 84.5 um) against
                         1.6%, as R34's on the same grid
levels         open      the tile's whole run reads SIGNOFF OPEN
others         pass      lock, design, size, structure, equiv, crossings, placement, lvs,
                         parasitics, corners, grid, power, macros, exceptions,
                         constrained, sdc
=============  ========  ================================================================

Against R34 (R33's tile views), hold at FF is 16 ps better and the port skew of ``tm_clk`` at FF
is over the limit on one register where R34 had 1,138.

The top's views again
---------------------

The ``clk_core`` fault above comes from OpenSTA's ``write_timing_model``: it picks each clock's
earliest and latest register by the latency with a hardened block's own insertion delay, but
writes only the delay up to the block's clock pin. With derates off, ``report_clock_latency
-include_internal_latency`` on the routed top at FF gives 377.2 ps to the earliest register
(the top's ``local_load[4]``), the value written, and 541.4 ps to the latest, 333.3 ps to tile 2's
clock pin plus the tile's own 208.1 ps, of which only the 333.3 ps was written.
``flow/lib/clock_tree_arcs.tcl`` now writes the four clock-tree values of each clock again from
that report, and leaves a value within 1 fs of the model's as it is. ``make top-views`` then
gave:

======  ==============================  ==============================
Corner  clk_core tree path, min / max   tm_clk tree path, min / max
        (rise, ps)                      (rise, ps)
======  ==============================  ==============================
SS      631.5 / 782.6                   451.3 / 614.7
TT      468.5 / 627.1                   338.4 / 494.3
FF      377.2 / 541.4                   277.9 / 427.4
======  ==============================  ==============================

The tile's LEF and three Liberty files, written again first (the views' flow changed), came out
byte-equal, as did the top's LEF, its ``tm_clk`` arcs and the mean-arrival files.
``tests/cases/clock_tree_arcs_test.tcl`` runs the rewrite on toy inputs in plain tclsh: the good
case rewrites the maximum and keeps the rest, and seven bad ones (an arc missing, the clock pin
missing, a negative-unate arc, a report without a total, an inverted clock, an unparsed figure,
a maximum below the minimum) each stop with their error.

Own checks
----------

``make check-ir-clock OWN_SIGNOFF_TOP=build/signoff/spray_top_ir`` on the outputs of the two
runs above (37 s): 5.61% against 1.6%; the top's drop at tile 2's supply pins 4.69% against its
1.0% share, at its own 1,125 clock cells 4.11% (a cell-bus stage-1 clock buffer), and inside the
tile at its 2,810 clock cells 0.92% against its 0.6% share. R34 with R33 read 5.60%.

The own skew check ran at FF alone before the sign-off runs (``make check-skew
OWN_FLAT_CORNERS=FF OWN_FLAT_THREADS=4``) on sign-off's netlists and SPEF of R36's top and tile,
every driver with a load annotated, 89,124 registers, all clocked, in 24 minutes: ``clk_core``
skew 152.7 ps against 100 ps, from the top's ``local_load[4]`` (earliest) to one of tile 2's
in-flight count registers (latest). R32 with R30's tiles read 270.0 ps at FF.

``make check-flat-timing OWN_FLAT_THREADS=12`` then ran alone on the sign-off outputs of both
levels (the tile's whole run and the top's run stopped at 87 minutes, whose netlist and SPEF
were complete): one OpenSTA session for each mode and corner, the top's and each tile's SPEF
read, every driver with a load annotated, 89,124 registers, all clocked; 21 to 33 minutes a
session (1 h 45 min in all), most of it reading, and 38 GB. Verdict FAIL:

======  ======  =====================================  ==================================================
Mode    Corner  Setup (ps)                             Hold (ps), worst endpoint
======  ======  =====================================  ==================================================
func    SS      -27.7, the tile's own in-flight        -7.4, ``rl_load[191]`` into ``u_loads.remote_q[191]``;
                count path (reported: tiles 5, 0, 7)   -4.4, ``cb_in_data[590]`` into the cell bus
func    FF      +99.0 (not judged)                     -14.7, ``ing2_valid[0]`` into tile 2's input
                                                       register; -5.6 at the cell bus's inputs
shift   SS      +421.7                                 -7.4, ``rl_load[191]``, as in func
shift   FF      +461.7 (not judged)                    -14.7, ``ing2_valid[0]`` into tile 2, as in func
======  ======  =====================================  ==================================================

The hold misses at the top's inputs are smaller than the top's own sign-off reads (-33.9 ps at
SS and -69.5 ps at FF on the same paths). In the flat sessions the SDC's mean clock arrival, from
which the port budgets count, is taken over every register of the block, the tiles' too; in the
top's own sign-off the hardened tiles are left out of it (as read in sign-off's SDC helper), so
the two budgets start from different points. The cause of the rest of the difference was not
traced. Each session reports the three worst paths of each path group, so how many endpoints
miss, and whether any lie inside the tiles, was not read.

