The tile with a centred grid, a split scan enable and useful skew
=================================================================

R30 took the tile from synthesis to GDS with five flow changes, each aimed at one of the misses
that R29's full sign-off listed. The RTL is R29's. Figures are at SS in func with the stage's
own parasitics, from sessions at four threads, unless a line says otherwise.

=========================  =================================================  ==============
R29 sign-off miss          Change                                             Commit
=========================  =================================================  ==============
IR drop at the east edge   M5 strap pairs centred on the core                 f855969
Scan-enable slew           at most 24 sinks on each scan-enable net           f0a2bbd
Chain-head hold            scan inputs' func bound 700 to 500 ps              0315664
Setup after the tree       one round of useful skew at the leaves             95335f0
Setup at global route      20 passes of setup repair with global-route wires  b96fe5f
=========================  =================================================  ==============

Causes
------

IR drop. The platform's M5 offset of 0.3 um put the last strap pair 4 um short of the core's
east edge. R29's drop map was at most 0.48% everywhere but that strip, where the rails feed the
spine edge's input buffers from one side and read 0.90% (VDD) and 1.01% (VSS). The pairs now
stand 2.0 um from both edges, with the same count and pitch.

Scan-enable slew. The electrical repair at placement had buffered the enable's 10,624 loads into
158 nets of about 67 pins each. A net of 82 pins over 17 by 14 um, driven by a ``BUFx24``,
left 0.35 ns at its far pins once extracted, against 73 ps at the driver. ``split_enable_nets``
now cuts every such net into groups of at most 24 by halving along the longer side, with a
``BUFx4f`` at each group's centre (611 buffers on this tile), and the repair runs again.

Chain-head hold. The chain heads are clocked 27 ps after the mean arrival that the port budget
counts from. At a 700 ps maximum, the path from ``scan_in`` had 11.9 ps of setup slack at SS,
under the hold rounds' 40 ps reserve, so no delay went in. The top cuts its tile chains for
setup in func, so the bound is free to choose; at 500 ps the rounds buffer the heads.

Setup after the tree. At R29's clock stage all 1,364 failing register paths launched later than
they captured (mean 48 ps). ``useful_skew_round`` moves each failing register with at least
35 ps of slack after it behind one SLVT ``BUFx4`` on its leaf net. On R29's clock-stage database
(scratch): -55.2 ps and TNS -22.2 ns before, -36.6 ps and -11.1 ns after one round (787
registers behind 305 buffers, 570 s), -36.6 ps and -9.7 ns after a second. Moving the launching
registers of the remaining paths ahead of their leaf buffer as well (44 registers) gave -36.8 ps
and -10.2 ns, and was not kept. The worst paths left end on the in-flight counts, whose own
outputs have no room.

Setup at global route. The tile had run no setup repair at global route since R12. On R30's
global-route database (scratch), with global-route wires and without an incremental route, 20
passes on the worst endpoint took -86.2 to -60.1 ps in five to fourteen minutes; later passes,
on the loop, each took minutes. Inside an incremental route the repair had not finished ten
passes in 17 minutes. The stage now repairs 20 passes, legalizes and routes the design again.

Results
-------

=====================  ==========================  ==========================  ==========================
Stage (SS, func)       R29 (940c5cf)               R30 A (95335f0)             R30 C (b96fe5f)
=====================  ==========================  ==========================  ==========================
placement              -1.9 ps, -12.3 ps           -0.2 ps, -0.2 ps            (A's)
                       118,264 cells, 49.8%        118,899 cells, 50.0%
clock tree             -55.2 ps, -22.2 ns          -46.4 ps, -9.5 ns           (A's)
                       hold -27.1 ps               hold +2.4 ps
                       124,890 cells, SLVT 4.9%    125,678 cells, SLVT 5.1%
global route           -74.9 ps, -58.5 ns          -90.3 ps, -37.5 ns          -90.3 ps, -37.5 ns
global route,          -74.7 ps, -63.0 ns          -87.1 ps, -41.9 ns          -67.8 ps, -21.7 ns
repaired               hold -28.5 ps               hold -0.1 ps                hold 0.0 ps
                       125,103 cells, 16,346 um2   125,911 cells, 16,432 um2   125,836 cells, 16,427 um2
                       SLVT 4.9%                   SLVT 5.1%                   SLVT 6.8%
=====================  ==========================  ==========================  ==========================

The grid's offset was printed by the floorplan stage: ``block grid: M5 pairs from 2.000 um,
2.008 um short of the east edge``. The placement's 635 extra cells are the enable's split
buffers. The hold rounds at the clock stage added 3,062, 659, 241, 22 and 6 buffers, and none
was refused for want of setup room, so the chain heads are buffered. At global route R30's worst
path is again the stamp's gated winner register into ``tmd_desc`` (launch clock 385.2 ps against
capture 318.8 ps), as at R29's sign-off.

A's detailed route was stopped in its second pass to leave memory for C: at eight threads it
held 35.9 GB, not the 28 GB that the route script had said.

C was routed in detail at ten threads with nothing else large beside it: six passes (29,340,
4,826, 3,313, 126, 1 and 0 violations) in 48 min 53 s, peak 36.9 GB, then the final stage and
GDS. The final stage, which times the SPEF that it writes, reads -100.9 ps, TNS -7.6 ns at SS
(R29: -90.9 ps, -39.3 ns), 125,836 cells, SLVT 6.8%. The worst path is still the stamp's gated
winner register (clock 337.3 ps) into ``tmd_desc``: the count of failing endpoints fell by five
times, while the worst path got 10 ps worse, so the gated branch's lateness is what the next
change must remove.

The CI-equivalent run on a clean clone of a90d761 placed the tile identically (-0.2 ps, 118,899
cells) and passed in 48 min 45 s. Its function checks passed with the bench of 08cfbbe at both
levels (tile bench, coverage and mutants; top bench 16 of 16, coverage and mutants, with the
same survivors as before).

Sign-off
--------

``signoff run signoff/spray_tile.toml --record -j 6`` ran on C's routed database from a worktree
at b96fe5f. It was stopped after 65 minutes, during the timing audit, to leave memory for the
top's detailed route beside it (the route held 29 GB and the run 16.5 GB, with 0.5 GB left), so
sdc, constrained, exceptions, clocks, routing and record have no result for R30, and
``runs/signoff.csv`` still holds R29's figures. The checks that had finished:

=============  ========  ================================================================
Check          Result    Figures
=============  ========  ================================================================
slack          open      setup -100.9 ps at SS in func, 659 of 21,212 endpoints, TNS
                         -7.65 ns (TT +104.7 ps, FF +150.3 ps); hold +7.1 ps (SS),
                         +0.5 ps (TT), -3.4 ps (FF) on 14 endpoints, TNS -20.8 ps, in
                         func and shift
electrical     pass      no pin over the slew limit at SS, TT or FF; the run failed the
                         check only on its pending row, now removed
ir             pass      static drop 0.59% on VDD and 0.68% on VSS against 0.8% (R29:
                         0.90% and 1.01%); failed only on its pending row, now removed
gatesim        pass      24 of 25 items, the 25th the pending row, now removed: the
                         credits test passes on both netlists from every start
size           open      114,720 cells, buffers and ties aside, against 78,000
lvs, drc       pass      7 of 7 and 3 of 3
others         pass      design, structure, placement, crossings, bench, equiv, coverage,
                         parasitics, corners, grid, power, mutants, rtl
=============  ========  ================================================================

The worst setup path is the one the final stage named. ``winner_data[52]`` of the stamp's first
register bank is clocked at 337.3 ps behind the bank's clock gate and four buffer levels; its
data passes a fan-out buffer pair and the winner-select OR tree (AO22, AO221, OR4, OR4, OR5,
OA21: 0.68 ns of the 0.86 ns) into the ``tmd_desc[237]`` register, clocked at 303.2 ps behind the
egress lane's gate. The worst hold path at FF is an ingress pin register into a FIFO head
register behind the ingress lane's gate, 3.4 ps short.
