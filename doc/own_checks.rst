Own checks
==========

The sign-off command judges each level of the packet-spray block on its own. Seven targets of
the specification span both levels or lie outside its checks, so the project measures them with
checks of its own. They read the final databases that the flow writes and the output folders of
the sign-off runs of both levels, and each prints one verdict line::

    CHECK <name> PASS|FAIL <figure> <limit>

A check exits non-zero when it fails. A check that cannot measure its figure fails with the
figure ``none``: a missing file or report section, an unparsed line, a tool error and a time-out
are all failures.

Checks
------

==================  ======================  ========================================  ==========================================
Check               Limit                   Figure and source                         Fails on
==================  ======================  ========================================  ==========================================
``slvt``            32% of cells            SLVT cells (suffix ``_SL``) over logic    a share above the limit; a missing or
                                            cells, from the final databases of both   unreadable database; a top without exactly
                                            levels: the tile, the top, and the block  eight ``spray_tile`` macros
                                            with eight tiles; the figure is the
                                            worst share
``skew``            100 ps                  spread of the late ``clk_core`` arrivals  skew above the limit; a missing netlist or
                                            over every register of the flat block     SPEF, a tool error, an unannotated driver,
                                            (clock gates left out), mode ``func`` at  an unclocked register, a missing result
                                            SS and FF, from OpenSTA on both levels'   line, a time-out
                                            final netlists and SPEF
``utilization``     56%, the sizing point   logic cells and taps over the tile core,  utilization above the limit; a missing
                                            fill and decap left out, from the tile's  database, an unplaced cell
                                            final database
``channels``        12 um                   widest gap between vertically adjacent    a gap above the limit, overlapping tiles,
                                            tiles of each column, from the placed     a missing or unplaced ``u_tileN``
                                            macros of the top's final database
``load-latency``    6 cycles                ``FIGURE load_latency_cycles`` of the     more cycles; a missing log, a run that did
                                            bench run ``test=load_latency`` at the    not pass, an unparsed line, a missing or
                                            top, from its log in the sign-off output  doubled figure
                                            folder
``ir-clock``        1.6% in all: 1.0% at    static drop at the virus power, supply    any part above its limit; a missing
                    the tiles' supply pins  loss plus ground rise, from the sign-off  netlist or voltage file, an unparsed line,
                    (top) and 0.6% at the   voltage files of both levels, at the      a clock cell missing from a voltage file,
                    tile's clock cells      clock cells traced from the clock ports   a clock that reaches a cell of no known
                                            through the final netlists                clock role
``flat-timing``     0 ps of slack           worst setup slack at SS and worst hold    negative slack; the failures of ``skew``
                                            slack at SS and FF, in modes ``func``
                                            and ``shift``, from OpenSTA on both
                                            levels' final netlists and SPEF
==================  ======================  ========================================  ==========================================

The limits are the specification's. The IR limits are those at the virus power, and the
per-rail limits belong to the sign-off command. The drop at a cell counts both rails, because
the cell sees the difference between them. The figure of ``ir-clock`` is the worst of the tile's
drop plus the top's drop at a tile supply pin, and of the top's drop at its own clock cells,
followed by the two parts in parentheses. Percentages count from the nominal voltage of the
power corner's Liberty (TT, 0.7 V).

Flat timing
-----------

Each mode and corner is timed in an OpenSTA session of its own, so that no corner's delays reach
another. The session reads the kit's Liberty for the corner, the tile's and the top's final
netlists, links ``spray_top``, and reads the top's SPEF and the tile's SPEF once for each
instance (``read_spef -path u_tileN``). The top's SDC of the mode is then read, all clocks are
propagated and the parasitics are read again, because an SDC that asks for clock arrivals
keeps the loads that it saw.

The kit's clock gate would pass no rising edge in ``shift``, where ``scan_en`` holds its test
enable high. Each session therefore reads a copy of the sequential Liberty whose clock-gate
arc is mended, and fails if any register clock pin is left without a clock.

Setup is judged at SS, and hold at SS and FF. TT can be added with
``OWN_FLAT_CORNERS='SS FF TT'``, in which case setup is judged there too. The figures of every
session are in ``build/checks/own/flat-timing``.

Use
---

The checks are make targets of ``flow/own_checks.mk``, which the Makefile includes.

=========================  ====================================================================
Command                    What it does
=========================  ====================================================================
``make own-checks``        every check, one after another; fails if any of them fails
``make check-NAME``        one check (``check-slvt``, ``check-skew``, ``check-utilization``,
                           ``check-channels``, ``check-load-latency``, ``check-ir-clock``,
                           ``check-flat-timing``)
``make own-checks-bad``    every check on its bad inputs; passes only if each of them fails
                           with the expected figure or reason
``make own-checks-cases``  the hand-made good inputs; passes only if each of them passes
=========================  ====================================================================

============================  ===========================================================
Variable                      Default
============================  ===========================================================
``OWN_TILE_ODB``              ``build/spray_tile/6_final.odb``
``OWN_TOP_ODB``               ``build/spray_top/6_final.odb``
``OWN_SIGNOFF_TILE``          ``build/signoff/spray_tile``
``OWN_SIGNOFF_TOP``           ``build/signoff/spray_top``
``OWN_LOAD_LATENCY_LOG``      ``bench/run.test=load_latency.log`` in ``OWN_SIGNOFF_TOP``
``OWN_IR_LIBERTY``            the kit's TT sequential Liberty (for the nominal voltage)
``OWN_FLAT_CORNERS``          ``SS FF``
``OWN_TIMEOUT``               900 s for each check but the flat ones
``OWN_FLAT_SESSION_TIMEOUT``  3,600 s for each OpenSTA session
``OWN_FLAT_TIMEOUT``          14,400 s for all sessions of a flat check
``OWN_FLAT_JOBS``             1 session at a time (each mode and corner is a session)
``OWN_FLAT_THREADS``          2 threads in each session
============================  ===========================================================

From the sign-off output folders the checks read ``layout/final.v``, ``parasitics/SS.spef`` and
``FF.spef``, ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each level, and the bench log
of the top. OpenROAD runs with two threads, and OpenSTA with ``OWN_FLAT_THREADS``. Logs are kept in ``build/checks/own``.

Bad and hand-made inputs
------------------------

``tests/cases/own_cases.txt`` lists each case with its expected verdict and the figure or reason
that its output must show. ``own_bad_layout.tcl`` damages copies of the placed databases (every
AO and OA cell of the tile swapped to SLVT, the tile core 10% lower, the lower three west tiles
5 um further south). ``own_cases.py`` writes a two-tile toy of the block as sign-off output
folders, a good and a bad version of each: for ``skew`` and ``flat-timing`` a tile SPEF with
60 fF on the tile's clock net, which gives 246 ps of skew and a hold miss of 231 ps at SS, and
for ``ir-clock`` a top that loses 1.2% at ``u_tile1``. It also writes a voltage file and a bench
log with an unparsed line, and a bench log that claims 7 cycles. Every check is also run once
on a missing input, and ``load-latency`` once with a time-out too short to finish, which tests
the runner that all checks share.

Results
-------

The flow has not yet gone past placement, so the checks were run on the placed databases of
R07 (tile) and R08 (top), passed by ``OWN_TILE_ODB`` and ``OWN_TOP_ODB``, and on the bench run
``signoff run signoff/spray_top.toml --only lock,design,bench`` at commit 77f9843.

================  ===================================================  ==========================
Check             Printed                                              Input
================  ===================================================  ==========================
``slvt``          PASS 0.64% (tile 538 of 83,754 cells, top 2 of       R07, R08
                  22,731, block 4,306 of 692,763, 0.62%)
``utilization``   PASS 53.8% (11,209.8 of 20,822.6 um2)                R07
``channels``      PASS 10.01 um, all six channels                      R08
``load-latency``  PASS 4 cycles                                        bench run at 77f9843
``skew``          not run: no routed netlists or SPEF                  toy only
``ir-clock``      not run: no voltage files                            toy only
``flat-timing``   not run: no routed netlists or SPEF                  toy only
================  ===================================================  ==========================

Skew at placement has no meaning without a clock tree, so ``skew``, ``ir-clock`` and
``flat-timing`` have so far been run only on the toy. Two partial trials were made on the
placed netlists of R07 and R08:

- The netlist parser of ``ir-clock`` traced ``clk_core`` through the tile's 34 clock gates to
  all its registers, in 5 s.
- A session of ``flat-timing`` in ``func`` at SS, without parasitics and with ideal clocks, read
  the top's SDC flat without an error and found 54,842 registers, all clocked. It took about
  3 minutes and 2.7 GB. The check itself would fail there, on 696,471 unannotated drivers. The
  same session with propagated clocks, which on the tree-less netlist drive some 55,000 clock
  pins from one net, had not finished after 13 minutes at 20 GB and was stopped.

The real figures follow the first routed run of both levels and their sign-off runs.
