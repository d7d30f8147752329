The top with a dense M8 and M9 grid against R33's tile
=====================================================

R34 took the top from synthesis to global routing against the views of R33's routed tile (one
session for each of SS, TT and FF), with c97cbc6's clock script (a trunk buffer midway between
tile rows, a tap beside each tile pin, clock wires estimated at 22.6 ohm and 0.24 fF a micron)
and a new upper grid.

The grid
--------

R32's sign-off read a static drop of 8.57% (VDD) and 9.52% (VSS) against 1.6%, worst in the
north band's top rows above the last bump row. A scratch study on a placed top (R33's tile
placement for the views, OpenROAD's static analysis at TT, activity 0.3 with the cell bus at 1.0,
the tiles at 10.3 mW each for 129 mW in all, M8 and M9 at 8.4 and 8.9 milliohm a micron) found the
worst drop at the cell bus's stage-1 registers, (263, 654) um, and split it by raising each layer
group's resistance by 20%:

==============  ==============  ===========  ===========
Layer group     North hot spot  Spine worst  South worst
==============  ==============  ===========  ===========
M7              34%             27%          31%
M8 and M9       25%             35%          20%
M5 and M6       23%             17%          26%
M1 and M2       6%              6%           9%
vias            7%              9%           7%
==============  ==============  ===========  ===========

M8 and M9 straps stood only under the bumps, every 50 um, so M7 carried the north band's current
30 um up from the last M8 row. M8 and M9 carry no signals, so their pairs now repeat every
6.25 um at 2 um, the largest width that the deck allows on M9, and each bump feeds three points
on each of its own net's M9 straps inside its footprint:

=========================================  ============  ============  =============
Grid (scratch study, worst drop)           VDD           VSS           Cells alone,
                                                                       VDD
=========================================  ============  ============  =============
R32's (1.6 um pairs every 50 um)           2.79%         3.26%         2.75%
M8 and M9 pairs every 25 um                -             -             1.77%
M8 and M9 pairs every 12.5 um              -             -             1.35%
2 um pairs every 6.25 um                   0.86%         0.89%         0.85%
the same, sources on every own-net strap   -             -             0.77%
=========================================  ============  ============  =============

The study's load is not sign-off's. Sign-off's solver total of 129 mW in R32 is probably the top's
cells alone, since the tile's Liberty carries no power. Scaled to that, the cells-alone figures
read 7.67% for R32's grid, near sign-off's 8.57%, and 2.38% (nearest strap only) or about 2.2%
(every own-net strap) for the new one. The grid change alone is then not expected to meet 1.6%.
M7 is unchanged, and the new grid has not been through DRC.

Stages
------

=====================  ==================  ==========  ==========  ======  ==========  =====
Stage                  ``clk_core``        ``tm_clk``  Hold        Cells   Area (um2)  SLVT
=====================  ==================  ==========  ==========  ======  ==========  =====
placement              +24.0 ps            +17.8 ps    +16.8 ps    26,315  5,500.8     0.0%
clock tree             +2.3 ps             +57.6 ps    -56.0 ps    37,947  6,449.1     2.5%
global route           -66.7 ps, -2.7 ns   -8.2 ps     -57.0 ps    37,947  6,449.1     2.5%
global route,          -12.2 ps, -88 ps    +3.9 ps     -45.5 ps    38,348  6,512.8     4.3%
repaired
=====================  ==================  ==========  ==========  ======  ==========  =====

The taps are balanced at about 780 ps (``4_cts.taps.txt``: tile 3 and tile 7 at 780.7 and
781.3 ps with no delay buffer, the north registers' tap at 781.5 ps after eight). The worst hold
after repair is an egress-state input into its register at SS (``egs_occupancy[48]`` into
``u_quantize.occupancy_q[48]``); the top repairs hold at the clock stage only, and the repair
stage after detailed routing is meant to take the rest on extracted wires.

The detailed route (eight threads) was killed by the kernel for memory twice, beside the tile's
sign-off run, the second time after ten minutes at 29 GB while the tile's timing audit held
about 17 GB.

Detailed route
--------------

Run again alone at twelve threads from the same global route, the detailed route took 51 min 32 s
in nine passes (9,442, 825, 585, 55, 33, 26, 17, 17 and 0 violations), peak 36.0 GB, with a
scratch repair run of the tile (about 8 GB) beside it.

Repair stage
------------

The repair stage ran four times on the routed top. Its timing before any change is the routed top
on wires extracted in a session of their own, both corners loaded.

1. At 5c4295a's stage, the SPEF reader dropped 1,001 internal nodes (STA-1652) of the nets that
   the clock stage names after their buffers (``clk_core_trunk3``, ``tm_clk_tap_north``): a node
   ``NET:N`` is read as pin N of an instance of the same name. The trunk and taps then lost their
   wires, and the routed top read -304.3 ps setup. Stopped; since dc4cf27 such nets are renamed
   (``_net``) before each extraction, 93 on this top.
2. With the names apart, the routed top reads:

   ====================  ============  ============
   Corner                Setup         Hold
   ====================  ============  ============
   SS                    -69.2 ps      -28.3 ps
   FF                    +156.0 ps     -89.4 ps
   TNS                   -575.7 ps     -82.9 ns
   ====================  ============  ============

   The taps (``reports/5_2_eco.taps.txt``, mean latency of each tap's registers and tile pins,
   the tiles with their own insertion delay of 272.2 ps at SS and 188.6 ps at FF) spread from
   733.1 to 780.3 ps at SS (47 ps) but from 373.8 to 515.2 ps at FF (141 ps), the north
   registers' tap earliest and the last tile row's latest. The clock stage had them all within
   774.0 to 789.6 ps at SS. The tiles' branches are trunk wire and the tile's own tree, whose
   delay falls less from SS to FF than the register branches' buffers.

   The new taps' balance measured an SLVT HB4xp67 at 58.4 ps (SS) and 29.7 ps (FF), and an SLVT
   BUFx2 at 9.0 and 5.6 ps, and padded every tap to the count that left the smaller of its SS and
   FF remainders. That spread the taps over 116 ps at SS (776.9 to 892.6 ps) and 63 ps at FF:
   setup -167.4 ps, hold -53.6 ps at FF. 4,149 swaps to SLVT then gave setup -6.3 ps. The hold
   repair's buffers and the swaps' nets (5,949 cells new, resized or moved) kept the global
   router's incremental mode 35 minutes in its maze routing without an end, and the run was
   stopped.
3. At 3ceb1ee the swaps were made outside that mode, with the balance and a slew repair (18
   buffers) inside it, and no hold repair: 69 cells new, resized or moved, 134 nets routed again.
   The first detailed route stopped on DRT-1231 at ``u_cellbus.gen_segment[1].data1_q[10]``'s
   SE pin; with that cell's five wires removed the second ran 16 passes and ended at 811
   violations from its third pass on (410 shorts, 245 metal spacing, 113 end-of-line keep-out,
   19 cut spacing, 19 end-of-line spacing, 5 cut shorts; 223 on M2, 310 on M3), along the spine
   and in the bands (x 200 to 300 um). The routed top had none there. The database was not kept
   and the cause is not yet known.
4. At 9d94be1, threshold voltages only, so that every routed wire stands: 259 cells to SLVT for
   setup (44 failing endpoints; a second round found none) and 88 to slower twins for hold
   (3,381 of 3,462 hold paths under 10 ps have no cell to slow with 40 ps of setup to spare).
   The written database, extracted and timed in sessions of their own:

   ====================  ============  ============
   Corner                Setup         Hold
   ====================  ============  ============
   SS                    +0.1 ps       -28.2 ps
   FF                    +165.6 ps     -89.4 ps
   TNS                   0             -82.8 ns
   ====================  ============  ============

   38,348 cells, 6,512.8 um2, SLVT 4.9%. The final stage and GDS followed (the GDS with R33's
   tile). This is R34's final database.

Sign-off
--------

``signoff run signoff/spray_top.toml --only`` with every check but drc, rtl and the function checks
(bench, coverage, mutants, gatesim), at 9d94be1 with eight jobs, on the final
database, against R33's tile views and GDS; 1 h 37 min. Verdict SIGNOFF FAIL, from clocks, which
had no pending row; the row is now listed.

=============  ========  ================================================================
Check          Result    Figures
=============  ========  ================================================================
slack          open      setup met at SS, TT and FF; hold -30.4 ps at SS (277 of 12,926
                         endpoints), -44.2 ps at TT (1,487) and -85.5 ps at FF (1,872, TNS
                         -66.3 ns), func and shift, at the tiles' inputs
                         (``ing7_valid[0]`` into tile 7 at FF) and the remote-load inputs
clocks         fail      port skew: ``clk_core`` 45.2 ps (SS), 43.6 ps (TT), 50.2 ps (FF)
                         against 42 ps; ``tm_clk`` 131.5, 116.4 and 106.5 ps against
                         45.5 ps, worst the cell bus's stage-1 valid register
electrical     open      23 slew pins at SS, 1 at TT; worst 0.359 ns at ``cr_bytes[195]``
ir             open      2.44% on VDD at tile 6's supply pins (412.6, 244.0 um), 2.66% on
                         VSS at tile 3's (112.5, 84.5 um), against 1.6%; 0.769 W on VDD,
                         each tile counted at its own run's 80.1 mW
levels         open      the tile's whole run (R33) reads SIGNOFF OPEN
others         pass      lock, design, size, structure, equiv, crossings, placement,
                         grid, macros, routing, power, lvs, corners, parasitics, sdc,
                         constrained, exceptions
=============  ========  ================================================================

IR. With the tiles' power now in the load (R32's solver total was 129 mW, this one 769 mW), the
new grid reads 2.44% and 2.66% where R32's read 8.57% and 9.52% without the tiles. The worst
points are the tiles' supply pins on the spine side (pictures ``runs/spray_top_ir_VDD.png`` and
``_VSS.png``, drawn by ``scripts/ir_map.py`` at 4 um bins). M7 (every 10.8 um) and M5 and M6
(5.4 um) are unchanged, and their share of the drop at the tiles' pins was not measured.

Hold and clocks. Both come from the taps' spread at FF (141 ps, the tiles' taps latest) and from
the clock stage's balance on estimated wires. The repair stage's balance on extracted wires
brought hold at FF to -53.6 ps before any hold repair, but its routing did not converge (run 3
above); a balance without the slew repair's long new nets is the next thing to try.

Not run: drc (R18's layout took 2 h 10 min), the flat own checks.

Own checks
----------

Run at bdf3d44 and after on R34's final top, R33's final tile and sign-off's outputs (R33 tile
run in ``build/signoff/spray_tile``, this run's top in ``build/signoff-top-r34``):

=============  ======  ==============================================================
Check          Result  Figures
=============  ======  ==============================================================
slvt           pass    tile 6.83%, top 4.93%, block 6.76% against 32%
utilization    pass    R33's tile 52.3% against 56% (16,522.7 of 31,567.4 um2)
channels       pass    widest 10.13 um against 12 um
ir-clock       fail    5.60% against 1.6%: the top's drop at the tiles' supply pins
                       4.68% (tile 2, supply loss plus ground rise) against 1.0%, at
                       its own clock cells 4.08%, inside the tile at its clock cells
                       0.92% against 0.6%
=============  ======  ==============================================================

ir-clock first stopped, as it should, on the tree builder's dummy loads (``clkload*``,
CKINVDCx5p33), a cell kind that it did not know; it now passes them as clock inverters. The
load-latency check needs the top's bench log, which this run did not make, and the flat checks
(skew, flat timing) were not run.
