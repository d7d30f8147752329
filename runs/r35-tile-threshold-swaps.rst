The tile's repair stage by threshold-voltage swaps
==================================================

R35 ran the repair stage after detailed routing on R33's routed tile (``5_route.odb`` and its
extraction in a session of its own, 1,169,204 resistor segments), changing only threshold
voltages, so that no wire needs routing again. Two scratch runs found the faults below; the
third ran the stage as committed.

The stage's swaps
-----------------

* Setup: every cell on a failing setup path at SS with a faster twin (RVT or LVT to SLVT),
  a round at a time, three rounds.
* Hold: every hold path under 10 ps gets up to two cells, nearest the endpoint, swapped to the
  slower twin (SLVT to LVT, LVT to RVT) where the cell's output keeps 40 ps of setup slack.
* Registers and clock gates keep their threshold voltage (from the second run on).
* No slew repair, no hold buffers, no router.

Runs
----

All three were timed in the stage's own session on the routed extraction, with both corners
loaded. "Written" is the written database's extraction, timed in a session of its own.

======================================  ===========  ===========  ===========  ============
Figure                                  First run    Second run   Third run    R33 sign-off
======================================  ===========  ===========  ===========  ============
setup swaps (three rounds)              2,496, 126,  1,853, 247,  1,853, 247,
                                        15           15           15
after the setup swaps, SS               -24.8 ps     -27.7 ps     -27.7 ps
  setup TNS                             -386.4 ps    -558.7 ps    -558.7 ps
  hold at FF                            -5.6 ps      -3.4 ps      -3.4 ps
hold swaps (rounds)                     2,351, 116,  602, 3, 0    602, 3
                                        2, 0
after the hold swaps, SS                -27.7 ps     -27.7 ps     -27.7 ps     -100.9 ps
  hold at FF                            -0.0 ps      -3.0 ps      -3.0 ps      -3.4 ps
cells swapped in the database           4,681        2,720        2,720
signal nets without a wire              not counted  7,575        0
written: setup SS                       -5.8 ps      -6.8 ps      -27.7 ps
  setup TNS                                                       -558.7 ps    -7.6 ns
  hold SS                               -15.8 ps     -15.8 ps     +6.9 ps      +7.1 ps
  hold FF                               -20.9 ps     -19.7 ps     -3.0 ps      -3.4 ps
  hold TNS                              -2,559 ps    -2,839 ps    -8.3 ps      -20.3 ps
======================================  ===========  ===========  ===========  ============

The third run's written database was extracted in a session of its own to 1,169,204 resistor
segments, as many as the routed tile's, and its timing equals the stage's own. It took 52 minutes
(extraction of the routed tile 8, swaps and timing 35, extraction and report of the result 9).

Faults found
------------

* **Registers.** The first run swapped 2,094 registers (1,606 from LVT to RVT for hold). Their
  twins' clock pins differ in capacitance, so the swaps move the tree's arrivals. The stage
  leaves registers and clock gates alone since the second run.
* **Wires.** The written databases of both scratch runs timed far from the stage's own figures
  (hold at FF -20.9 and -19.7 ps against -0.0 and -3.0 ps, and setup 20 ps better). The cause was
  found on the second run's database:
  - 7,575 of its 125,168 signal nets had no wire, and its extraction gave 1,074,658 segments.
  - The global router's incremental mode was open during the swaps. When it ends, it routes
    every net at a changed cell again and removes that net's detailed wires, a swap included.
  - The stage now makes the swaps outside that mode, and opens it only when cells are added or
    resized.
  The written figures of both scratch runs are therefore not the swaps' result, and neither
  database was kept.
* **Script changed under a run.** A third attempt, on the main build, read its script while
  the script was being edited: OpenROAD sources a script a command at a time. It stopped at
  legalization, and its fallback database was discarded. The third run read its scripts
  from a separate worktree of a commit.

Sign-off
--------

``signoff run signoff/spray_tile.toml --record -j 4``, every check, both modes, in a worktree of
b2b053f whose build folder holds the third run's repair stage, final database, GDS and views
over R33's earlier stages; 1 h 45 min, beside the top's sign-off. Verdict SIGNOFF OPEN: 25
checks pass, size and slack are open. runs/signoff.csv is this run's.

=============  ========  ================================================================
Check          Result    Figures
=============  ========  ================================================================
slack          open      setup -27.7 ps at SS in func (79 of 21,212 endpoints, 0.56 ns in
                         all), from ``u_inflight.uplinks[20].views[0].view[1]`` through
                         16 levels into ``u_inflight.count[0][4]``; TT and FF met; hold
                         -3.0 ps at FF in func and shift (9 endpoints, 8.3 ps in all),
                         ``stamp_desc[15]`` into ``tmd_desc[12]``'s scan input
size           open      114,740 cells against 78,000
ir             pass      4.13 mV (0.59%) on VDD, 4.72 mV (0.67%) on VSS against 0.8%
power          pass      80.3 mW
others         pass      lock, design, structure, equiv, crossings, placement, grid, bench,
                         coverage, lvs, parasitics, electrical, corners, rtl, gatesim,
                         drc, mutants, exceptions, constrained, clocks, sdc, routing, goals
=============  ========  ================================================================

The main build folder keeps R33's finished tile, against whose views R34's top was built and
signed off; the committed flow now builds this tile.

Still open
----------

The 62 to 88 setup endpoints left after the swaps need more than threshold voltage: their paths
run from the stamp's gated winner register through the winner-select OR tree, launched about
34 ps after the capture clock (R33's sign-off). Hold at FF misses by 3.0 ps on endpoints whose
paths have no cell left to slow with 40 ps of setup to spare (2,087 of them under the 10 ps
margin).
