The tile with LVT scan flops and timing-driven placement
========================================================

R29 started from R28's placed tile (bdd9b64) and changed the flow, not the RTL: the scan flops'
threshold voltage, timing-driven global placement, the scan chains' first flops and the clock
tree's buffers. All figures are at SS in func with placement estimates, from sessions at four
threads; a tile is placed by ``make tile-place`` in a worktree of its own unless a row says
otherwise.

Scan flops in LVT
-----------------

R28's worst paths start and end on ``SDFHx1_ASAP7_75t_R``, whose clock-to-output is 94 ps at SS
and whose setup time is 34 ps (73 ps behind the slow wire into the replica flop). Swapping every
``SDFHx1`` of R28's placed tile in a scratch session, with no repair after it:

===================  ===========  ============
Scan flop            WNS          TNS
===================  ===========  ============
RVT (R28)            -75.0 ps     -67.2 ns
LVT                  -60.7 ps     -38.6 ns
SLVT                 -61.0 ps     -33.8 ns
===================  ===========  ============

SLVT gives little more than LVT and would count 10,588 cells to the SLVT share, so the tile's
scan master is ``SDFHx1_ASAP7_75t_L`` (``flow/spray_tile/setup.tcl``; the top keeps RVT).
Leakage of the flops rises with it; it was not measured.

Timing-driven global placement
------------------------------

The placer saw no timing: the loop's long wire into the eligibility copies, and the member
registers' fanout through the search, were placed by wire length alone. ``global_placement
-timing_driven`` had been left out after R03, where its resizing on every pass cost half an hour
and a sixth more area. With ``-keep_resize_below_overflow 0`` the resizing is virtual: the placer
weights the nets of the failing paths (two reweighting passes, at overflow 0.63 and 0.19) and
the netlist is left as synthesized. The same flow otherwise (LVT flops, the repair over every
endpoint of R28):

=================================  ====================  ======================
SS, func                           plain placement (A)   timing-driven (B)
=================================  ====================  ======================
first repair (worst endpoint)      -135.1 ps, -150.3 ns  -112.7 ps, -132.5 ns
repair over every endpoint         -69.2 ps, -53.7 ns    -69.5 ps, -1.3 ns
its run time                       474 s                 916 s
worst path between registers       -60.6 ps              -18.6 ps
register endpoints under -42 ps    1,582                 158
=================================  ====================  ======================

In both, the worst paths run from ``scan_in`` into the first flop of its chain, 60 to 100 ps of
wire from the pin. The timing-driven placement's worst register path is a credit byte register
of the in-flight unit driving nine loads at 286 ps of slew, not the loop.

Chain heads beside their scan inputs
------------------------------------

The chains were stitched in stripes from north to south, so a chain began at the northmost flop
of its stripe, which may lie far from its ``scan_in`` pin; with the 700 ps input budget the wire
into it failed by up to 100 ps. Each chain now starts at the free flop nearest its scan input,
as it already ended at the one nearest its scan output (``flow/lib/scan.tcl``), and each chain
holds 1,320 to 1,324 flops. The flow of b131c18 (LVT flops, timing-driven placement, chain
heads) placed the tile as follows (run D):

=======================  ===================  ===================
SS, func                 worst-path repair    every endpoint
=======================  ===================  ===================
``clk_core`` WNS         -112.7 ps            -1.9 ps
``clk_core`` TNS         -128.8 ns            -12.3 ps
cells                    -                    118,264
SLVT share               -                    3.3%
cell area                -                    15,609.7 um2
utilization              -                    49.8%
repair time              -                    869 s
=======================  ===================  ===================

``runs/spray_tile_place_r29.png`` is this placement (RVT blue, LVT green, SLVT red), drawn by
``flow/lib/layout_image.py``.

The clock tree's buffers
------------------------

Trees built on R28's placed tile in scratch sessions with the slow corner alone, read straight
after ``clock_tree_synthesis`` (no repair), with the M5 wire estimate:

========================================  ===============  =========  ==========  ========
Buffers and clusters                      latency at SS    skew       WNS         buffers
========================================  ===============  =========  ==========  ========
LVT BUFx4/x8/x12, R28's                   336.3-435.0 ps   98.7 ps    -118.7 ps   1,421
SLVT BUFx4/x8/x12                         303.4-381.9 ps   78.5 ps    -111.7 ps   1,396
LVT BUFx8 to BUFx24, clusters of 24       325.0-431.9 ps   106.9 ps   -130.8 ps   774
within 60 um
========================================  ===============  =========  ==========  ========

The tile's tree now uses the SLVT buffers (``flow/spray_tile/clock.tcl``). The 225 ps spread
that R28 recorded from the clock stage's report was read with both corners loaded, so its least
latency is the fast corner's: on B's clock stage that report gave 189.6 to 384.4 ps, and a
session with SS alone on the same database 292.2 to 381.7 ps, with the same register at the low
end. The clock stage's latency and skew reports keep that mix and are not quoted here.

Where the clock stage loses
---------------------------

B's placement went through the clock stage of 940c5cf as a pilot (SLVT tree, repair_design, hold
rounds): -108.2 ps, TNS -26.3 ns, 124,991 cells, SLVT 5.3%, with 4,180 hold buffers in seven
rounds. A scratch session on that database (SS alone) sorted the failing paths by the clock gate
behind each end: 1,344 of 1,443 run between registers on the free clock (worst -58.2 ps), 80 from
the ingress head registers behind their gate into the lookup's threshold copies (-69.5 ps), 8
from scan inputs (B has no chain-head change) and 10 from the stamp's gated registers into the
egress lanes' gated ones. The worst free-clock path, a member register of lane 0's select into
``u_inflight.count``, launches at 359.2 ps and captures at 302.5 ps, with 17.2 ps given back for
the shared root; its clock leaves the tree's root on a branch whose last two buffers drive 22 and
12 sinks. The loss after the tree is thus mostly skew within the free tree, with the derates on
about 300 ps of unshared buffers on top.

Two remedies were tried on B's clock-stage database and dropped:

- A ``BUFx16f`` at the clock pin, driving both of the tree's roots: the port, which the
  constraints drive with ``BUFx4``, no longer drives 34 fF, but the long wire to the roots moves
  behind the new buffer and is still not shared; WNS -100.6 to -100.0 ps, TNS -26.3 to -25.9 ns.
- Setup repair over every endpoint after the tree, in a session of its own with SS alone (as at
  placement): 62 iterations in nine minutes, each on the same scan input, so it was stopped.

The flow of 940c5cf on run D's placement (``make tile-cts``):

=======================  ===================  ===================  ===================
SS, func                 clock tree           global route         global route,
                                                                   repaired
=======================  ===================  ===================  ===================
``clk_core`` WNS         -55.2 ps             -74.9 ps             -74.7 ps
``clk_core`` TNS         -22.2 ns             -58.5 ns             -63.0 ns
hold, worst              -27.1 ps (FF)        -29.3 ps             -28.5 ps (SS)
cells                    124,890              -                    125,103
SLVT share               4.9%                 -                    4.9%
cell area                16,313.1 um2         -                    16,346.0 um2
utilization              52.0%                -                    52.1%
=======================  ===================  ===================  ===================

Against R28 (-120.2 ps and -151.1 ps after the tree and after global-route repair) the loss
from placement is now about 53 ps to the tree and 20 ps to global route. After the tree the
worst path runs from the stamp's gated winner register (clock at 376.1 ps) into ``tmd_desc``
(303.7 ps), then the ingress head registers into the threshold copies; at global route, from
the in-flight unit's spray amount registers (375.9 ps) into ``u_inflight.count`` (315.4 ps):
each loses about 60 ps to skew. The hold rounds (4,200 buffers in the clock stage, 80 at
global route) leave eight chain heads failing, whose input budget of 700 ps leaves no setup
room for a delay; the worst, ``scan_in[5]`` into its first flop, is clocked 27 ps after the
mean arrival that the port budgets count from.

Open after R29: the skew of the free tree on the paths that fail (about 60 ps against them);
setup repair after the tree, which is too slow in this flow; the chain heads' hold against
their input budgets.
