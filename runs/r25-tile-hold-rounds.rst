The tile's hold repair in rounds
================================

R25 takes main's tile from R21's placement (a5ad1aa's synthesis, floorplan and placement, which
the later commits' inputs to those stages equal) through the clock stage with hold repaired in
rounds (c5c324b), then global routing (f9176da) and detailed routing.

Cause
-----

R21's clock stage left 2,947 hold endpoints under the 5 ps margin, and the resizer's hold repair
had not finished after 3 h 20 min. The resizer times the tile again after each buffer it
inserts, so its time grows with the product of the buffers and the tile's size. A scratch
session on the tree (before repair) sorted the endpoints under 0 ps at FF by start and end:

==================================  ==========  =============
Start to end                        Endpoints   Worst (ps)
==================================  ==========  =============
flop to scan input (SI)             1,150       -30.0
input port to data input (D)        995         -30.2
flop to data input (D)              33          -11.4
input port to scan input (SI)       3           -26.6
==================================  ==========  =============

At SS the tree launches from the mask registers' gated tree a mean of 37 ps after the rest
(477 ps against 440 ps over 4,833 flops of the main tree), and the two trees part at the clock
port, so that no common path offsets the derate.

Fix
---

Each round now finds every endpoint under the margin, at both corners, and puts one BUFx2 in
front of the last pin on its shortest path whose setup slack is at least 40 ps, all at once,
then times the tile once. A short path that shares its endpoint with a long one is delayed on
its own branch: the ``member`` registers of the selects take ``bc_load`` through a short compare
and the lookup's mask through a long one, and their 766 misses at FF were left by a first
version of the round that buffered only at the endpoint. The rounds run again after
legalization. The resizer's own hold repair no longer runs on the tile. Left to finish the
rounds' last 11 endpoints, it ran 15 minutes without a line of progress and was stopped.

==========  ==========  ========  ======================
Round       Endpoints   Buffers   Without setup room
==========  ==========  ========  ======================
1           2,947       2,944     3
2           1,081       1,076     3
3           257         254       3
4           29          26        3
5           3           0         3
after DPL   11          8         3
==========  ==========  ========  ======================

The stage took about 25 minutes, the rounds about 10 of them.

Results
-------

============================  ======================  ======================
SS, func                      placement (R21)         clock tree
============================  ======================  ======================
``clk_core`` WNS              -180.6 ps               -242.7 ps
``clk_core`` TNS              -250 ns                 -368.6 ns
hold, worst                   -                       -31.6 ps
cells                         118,074                 125,264
cell area                     -                       16,332.5 um2
SLVT                          -                       1.9%
============================  ======================  ======================

The three endpoints left are the first flops of chains whose scan inputs arrive at the tile's
pin with the 700 ps budget that the constraints give ``scan_in``, so no buffer fits in front of
them. Setup after the tree is worse than at placement by the clock skew above, on the same
paths, from the mask registers into ``u_inflight.count``.

Global route
------------

At global route the rounds first ran with the global-route parasitics, and every buffer that they
inserted routed its nets again: the first round had not finished after 25 minutes and was
stopped. They now run on placement estimates inside an incremental global route (42cced5). The
second attempt estimated the clock nets with the platform's figures, not the clock stage's M5
figures, and its first round found 3,554 endpoints. It was stopped, and the clock wire estimate
became a setting that both stages read (f9176da). With it the rounds still found 2,453
endpoints under the margin after the stage's slew repair, and buffered them in four rounds
(2,445, 1,393, 39 and 1 buffers). Why the same estimate reads so many more endpoints than at the
end of the clock stage was not found. Both stages of R25 read the constraints before any wire
estimate, so the port budgets counted from a reference register chosen by cell delays alone,
which R26 later showed to matter at the top's global route (ff8b0de); whether the choice
differs on the tile was not checked.

============================  ======================  ======================
SS, func                      global route            after repair
============================  ======================  ======================
``clk_core`` WNS              -273.0 ps               -268.8 ps
``clk_core`` TNS              -                       -403.2 ns
hold, worst                   -66.5 ps                -63.0 ps
cells                         -                       129,325
cell area                     -                       16,644.1 um2
utilization                   -                       53.0%
============================  ======================  ======================

The hold figures are with global-route parasitics and are led by the same first flops of chains.
The stage's log holds no router summary, and no congestion report was written; the router stops
the stage with an error on overflow unless told otherwise, so the overflow is counted as 0.

Detailed route
--------------

Detailed routing (twelve threads, at most 16 passes) from the repaired global route ended with
no violation after six passes in 1 h 39 min, at a peak of 37.6 GB (R12's tile: 30.9 GB):

==========  ===========  ===============
Pass        Violations   Minutes
==========  ===========  ===============
0           31,474       25
1           4,932        33
2           3,657        25
3           146          14
4           5            2
5           0            0.4
==========  ===========  ===============

The final stage (fill, then extraction with the platform's rules and a report at SS) reads
``clk_core`` at -10.4 ps and TNS -0.5 ns, against -268.8 ps at global route: the extracted clock
network delay is about 200 to 240 ps where the estimates gave about 400 ps, and the loop's paths
into ``u_inflight.count`` come in at -9.3 ps. The worst path is a scan input into its first flop
with the 700 ps budget. Sign-off's slack check alone (``signoff run --only slack -j 4``, 13 minutes) on this database
reads much worse, from a SPEF of the same size as the flow's, which was not looked into:

===============  =========================================================================
Check            Result
===============  =========================================================================
setup, func, SS  -256.8 ps, ``mask[36]`` of lane 0's select into ``u_inflight.count``;
                 2,699 of 21,214 endpoints, TNS -382.2 ns
setup, func, TT  -70.0 ps, ``scan_in[0]`` into its first flop; 5 endpoints
setup, func, FF  -36.9 ps, the same; 4 endpoints
hold, SS and TT  -24.2 and -22.5 ps, ``scan_in[7]`` into its first flop; 3 endpoints, both modes
hold, FF         -21.9 ps, the same; 7 endpoints, both modes
===============  =========================================================================

The other 21 of the check's 30 items pass, shift-mode setup among them. The rest of sign-off was
not run on R25.
