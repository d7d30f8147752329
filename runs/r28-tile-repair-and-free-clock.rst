The tile's setup repair at every endpoint, and loop registers on the free clock
===============================================================================

R28 rebuilt the tile on a new machine from aed5843 and then from the commits after it, through
placement, the clock tree and global route (SS, func, four threads, placement estimates before
global route). It decided three things: how the repair over every failing endpoint enters the
flow, that the loop's mask and member registers move to the free clock, and that the lookup's
threshold copies do too.

The repair over every endpoint in the flow
------------------------------------------

R27 had run ``repair_timing -setup -repair_tns 100 -max_passes 2000`` in a scratch session on
the placed tile. In the placement session itself, after its repair of the worst endpoint, the
same command printed no pass in 30 minutes and was stopped. From aed5843 it runs in a session
of its own (``flow/lib/place_repair.tcl``) on the written placement. Its run time then still
varied from run to run on placements that read the same before it:

===========================================  ===========  ==========================================
Placement and settings                       Before       Result
===========================================  ===========  ==========================================
aed5843                                      -180.6 ps    -107.9 ps in about 3.5 minutes
aed5843, mask registers on the free clock    -179.5 ps    no pass printed in 30 minutes, stopped
the same, scan enable buffered               -179.5 ps    -84.7 ps in about 4 minutes
aed5843, scan enable buffered, clock gates   -180.6 ps    no pass printed in 14 minutes, stopped
held
the same database, ``-verbose``              -180.6 ps    3,700 iterations and -93.7 ps after
                                                          15 minutes, stopped
the same, ``-verbose -max_iterations 2000``  -180.6 ps    -80.1 ps, TNS -46.0 ns, SLVT 3.9%, 648 s
===========================================  ===========  ==========================================

Stack samples of the slow runs were in the resizer's wire estimates and in the timer's delay
and required-time searches, so each pass was retiming much of the tile; which moves caused it
was not found. The scan enable, which the constraints hold at 0, had reached the repair
unbuffered with 10,627 loads, since the resizer leaves a constant net alone; the placement
session now frees it for its electrical repair, which did not by itself make the repair fast
(the fourth row). ``-max_iterations 2000`` gave the best result above, but on the next placement
(the threshold change below) the resizer aborted on an assertion in its journal
(``dbDatabase::commitEco``) at its 2,000th iteration, so it is not used. The flow keeps
``-verbose``, and the make rule stops the session after 30 minutes or on any failure; the
placement then keeps the first repair, since the session writes only at its end, and the log and
``reports/3_place.repair_stopped.txt`` say so. The rule was seen to fall back with a 30-second
limit on the placement of the fourth row. A flow whose result depends on how long a step takes
is not what a hand-off wants; the cause of the slow runs is still open.

Clock tree and global route on aed5843
--------------------------------------

=======================  ===================  ===================  ===================
SS, func                 placement            clock tree           global route,
                                                                   repaired
=======================  ===================  ===================  ===================
``clk_core`` WNS         -108.5 ps            -182.2 ps            -210.6 ps
``clk_core`` TNS         -127.9 ns            -237.9 ns            -293.1 ns
hold, worst              -                    -31.5 ps             -27.3 ps
cells                    118,131              125,488              125,770
SLVT share               3.5%                 3.4%                 3.4%
cell area                15,533.7 um2         16,362.5 um2         16,396.2 um2
=======================  ===================  ===================  ===================

After the tree the worst path runs from ``lanes[0].u_select.mask[18]`` into
``u_inflight.count``: the mask register's clock arrives at 419.4 ps and the count's at 347.8 ps,
so the loop loses 72 ps of skew on top of the derate. Global route without repair read
-198.0 ps (TNS -285.5 ns). The worst hold endpoints are the first flops of chains behind
``scan_in``, as in R25.

Mask and member registers on the free clock
-------------------------------------------

With the mask and member registers of both selects on ``clk_core`` itself (as in 832c3c1) and the
scan enable buffered, the same flow read:

=======================  ===================  ===================  ===================
SS, func                 placement            clock tree           global route,
                                                                   repaired
=======================  ===================  ===================  ===================
``clk_core`` WNS         -84.7 ps             -133.9 ps            -235.9 ps
``clk_core`` TNS         -78.2 ns             -137.8 ns            -186.1 ns
hold, worst              -                    -24.5 ps             -25.0 ps
cells                    118,221              123,377              123,728
SLVT share               4.4%                 4.4%                 4.4%
=======================  ===================  ===================  ===================

The placements differ in their repair too (the rows above), so the gain at placement is not
the change's alone; after the tree, the mask registers no longer lead. The tree's worst path is
``scan_in[3]`` into its first flop, whose 700 ps input budget leaves no room; between registers
the worst (-130.7 ps, a scratch session on the same database) runs from the lookup's threshold
copies, clocked behind the lanes' gates at 414.7 ps, into an eligibility view at 360.9 ps. At
global route the worst path is a PSN register of the stamp (gated, 431.6 ps) into
``tmd_desc``, through ``INVx1`` drivers of 14 and 7 loads at 170 to 210 ps of slew; the stage
repairs no setup, and its slew and hold repair took it from -207.5 ps to -235.9 ps.

Sign-off's design, bench, coverage and mutants checks passed on the change at both levels
(survivors: the older ``reset_copy_n[5]`` at the tile, and control survivors at the top).

Threshold copies on the free clock
----------------------------------

The lookup's threshold copies, eight for each lane beside the in-flight compares, now also run
on ``clk_core`` and load in every cycle. A copy is read only in the cycle after a pop, since
``valid`` follows ``pop``, and then holds what the gated register held; in the other cycles the
mask is 0 and the search takes no winner, whatever the eligibility. Sign-off's design, bench,
coverage and mutants checks passed on it at both levels, with the same survivors.

The flow at bdd9b64 (both register changes, the scan enable buffered, the repair over every
endpoint without an iteration limit) placed the tile as follows, and the CI-equivalent run on a
clean clone of that commit printed the same repair, iteration for iteration:

=======================  ===================  ===================
SS, func                 worst-path repair    every endpoint
=======================  ===================  ===================
``clk_core`` WNS         -176.8 ps            -75.0 ps
``clk_core`` TNS         -224.0 ns            -67.2 ns
failing endpoints        1,956                1,703
cells                    -                    118,233
SLVT share               -                    5.0%
cell area                -                    15,606.5 um2
repair time              -                    1,247 s
=======================  ===================  ===================

The repair ran more than 3,200 iterations and resized 4,354 cells (3,708 of them to a faster
threshold voltage, 646 up in drive), inserted 137 buffers, removed 3, cloned one gate and swapped
115 pin pairs. Its worst
path runs from a member register of lane 1's select through the search into
``u_inflight.uplinks[31].replica[0]``, and ends on a ``BUFx16f`` whose wire to the four view
and replica flops of the uplink adds 65 ps and 197 ps of slew, so the flop's setup time is 73 ps:
the copies of an uplink's eligibility sit beside their readers, far from each other.

``runs/spray_tile_place_r28.png`` is this placement (RVT blue, LVT green, SLVT red), drawn by
``flow/lib/layout_image.py``; most SLVT cells lie in the east half.

After the clock tree (the flow of bdd9b64, ``make tile-cts``) the tile reads -120.2 ps, TNS
-125.8 ns, hold -39.8 ps (``scan_in[7]`` into its chain head), 123,393 cells, 16,198.2 um2,
SLVT 5.0%, utilization 51.6%. The worst path is the placement's, from
``lanes[1].u_select.member[465]`` into ``u_inflight.count``, now on the free clock: the tree still
clocks the member register at 421.1 ps and the count at 352.0 ps. The tree's latencies over all
sinks, read straight after it was built, spread from 207.6 to 433.0 ps (225 ps; aed5843's tree:
178.0 to 427.7 ps), so the skew between the loop's own registers, not only the gated branches,
is what the loop loses after the tree. The tree is built with ``-sink_clustering_enable
-balance_levels`` and its M5 wire estimate (``flow/spray_tile/clock.tcl``).

A scratch session on that tree (``report_checks -format full_clock_expanded``, SS, the same
constraints) shows where the worst path's 69 ps come from. The clock port reaches 94.1 ps at
the launch and 83.8 ps at the capture, through the input's driving cell. Both branches then
share only the root's two ``BUFx12`` and part at the tree's first level, with six more levels
each (about 40 ps a level on the launch side with the late derate, about 30 ps on the capture
side with the early one), so reconvergence pessimism removal gives back only 19.6 ps. The
mean clock arrivals of the loop's register groups are close (select 415.2 ps, counts 412.1 ps,
views and replicas 416.2 ps over 2,574, 1,280 and 512 registers), and the gap on each path is
mostly the derate on some 300 ps of unshared tree plus the spread within each group (the
counts from 396.5 to 427.0 ps). A shallower tree, or the loop's registers under fewer shared
branches, would cut it; neither was tried.

Global route at bdd9b64, before the stage's slew and hold repair, reads -152.0 ps, TNS
-170.0 ns, hold -40.6 ps, with the worst path from the stamp's ``winner_data`` register into
``tmd_desc``. After the stage's repair it reads -151.1 ps, TNS -167.6 ns, hold -40.8 ps (a chain
head), 123,699 cells, 16,241.1 um2, utilization 51.8%, SLVT 5.0%, with the loop leading again
(``lanes[1].u_select.member[524]`` into ``u_inflight.count``), against -210.6 ps for aed5843 and
-235.9 ps with the mask change alone.
