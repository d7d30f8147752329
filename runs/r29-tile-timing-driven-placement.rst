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

A scratch session on D's clock-stage database (SS alone, the flow's estimates) compared, for
each of the 1,364 failing paths between registers, the launch register's late clock arrival with
the capture register's early one: the launch is later by 20 to 80 ps on every one of them (1,204
between 40 and 60 ps, mean 47.7 ps), and every one would pass if the two arrived together, even
without the reconvergence credit. Of that, about half is the 5% derate on some 240 ps of unshared
buffers (on B's member-to-count path above, the launch and capture branches below the port
take 256 ps and 234 ps without derates, 269 ps and 222 ps with them) and half the tree's own
imbalance.

Since the repair at placement sees ideal clocks, it was run once more on D's placement with a
setup margin of 50 ps (``repair_timing -setup -setup_margin 50``, otherwise as in the flow, three
threads, a scratch session): in 562 s it resized 3,137 cells and inserted 110 buffers, and the
placement read +5.3 ps with ideal clocks (1,366 endpoints still inside the margin), SLVT 5.6%,
118,377 cells, 15,624.4 um2. Against the 48 ps that the tree costs the failing paths this gains
about 7 ps; it was not taken through the tree.

The same repaired placement after the clock stage (make tile-cts on a copy of D's build with
this placement): -55.2 ps, TNS -5.4 ns, 125,036 cells, SLVT 7.1%. The worst path is D's (the
stamp's winner register into ``tmd_desc``, 62 ps of skew), so the margin cuts the total but not
the worst miss.

Routing, GDS and sign-off of D
------------------------------

D's global-routed database went through ``make tile-route`` (detailed routing, twelve threads): no violation after the fifth
pass, in 45 minutes, 37.6 GB at its peak. ``make tile-gds`` then filled and streamed it, and its
final report read +29.7 ps at SS. ``signoff run signoff/spray_tile.toml`` on that database (eight
jobs, every check, the configuration of 6fd185b):

===============  ===============================================================================
Check            Result
===============  ===============================================================================
slack            setup at SS in func -90.9 ps, 1,510 of 21,212 endpoints, TNS -39.3 ns (the stamp's
                 gated winner register into ``tmd_desc``: launch clock 337.3 ps, capture 274.8 ps);
                 TT and FF met; hold -22.3 ps (SS), -22.0 ps (TT), -22.8 ps (FF, 39 endpoints) on
                 the chain heads behind ``scan_in``, in both modes
electrical       30 pins over the 0.32 ns slew limit at SS and TT, 59 at FF, worst 0.352 ns (SS)
                 and 0.369 ns (FF) at the scan enable pins of the stamp's PSN registers
size             114,720 cells, buffers and ties aside, against at most 78,000
ir               static drop 0.90% (VDD) and 1.01% (VSS) against 0.8%, worst at (215.7, 80.7) um,
                 by the east edge's input buffers
gatesim          22 of 24: the credits test from all-ones registers, on both netlists, ends with 5
                 credits landing with sprays from both lanes on tile 1's uplink 12, where the
                 count walk asks for 8; no output differed from the model
passed           lock, design, structure, placement, bench, coverage, equiv, crossings, lvs, grid,
                 parasitics, corners, mutants, drc (66 of 330 windows drawn), power, rtl, routing,
                 goals (routing also in a run of its own, 563 s)
not run          sdc, constrained, exceptions and clocks: the timing audit on which they wait
                 writes its results port by port in each mode, and sign-off's time-out stopped it
                 after 60 minutes with 319 of the 770 ports written; the tile's configuration now gives patience 9
record           7 of 16: ``runs/signoff.csv`` holds R12's figures (cell area 12,104 um2 against
                 16,346 um2) and three of them come from the audit
verdict          SIGNOFF FAIL on sdc, constrained, exceptions, clocks and record; the other
                 failures are on the pending list; 18 checks passed
===============  ===============================================================================

The flow's +29.7 ps against sign-off's -90.9 ps was looked into, as R25's -10.4 ps against
-256.8 ps was not: a session that read the flow's SPEF and one that read sign-off's, each with
the constraints read again after it, both read -90.9 ps and TNS -39.3 ns, with latencies of 265.0
to 355.8 ps, while the final stage, which timed its own extraction in the session that ran it,
saw latencies of about 164 to 196 ps. The stage now reads its SPEF back before its report
(cf5b4d4); run on a copy of D's routed database it reads -90.9 ps, TNS -39.3 ns. Why the session's own
extraction times the clock early was not found.

Open after R29: the skew of the free tree on the paths that fail (about 60 ps against them);
setup repair after the tree, which is too slow in this flow; the chain heads' hold against
their input budgets.
