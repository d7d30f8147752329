The top's detailed route and first sign-off
===========================================

R18 is the detailed route of R17's globally routed top (``5_1_grt.odb`` of 0b89fa5, against the
tile views of R12), its finish stage, GDS and ``signoff run signoff/spray_top.toml``. The route
ran at f487f9a with 12 threads and nothing else large on the machine, the finish and GDS at
f8d9afd, and sign-off at f8d9afd with the scan-output budget of 47b2821.

Detailed route
--------------

The router ran its 16 iterations in 2 hours 1 minute, at most 23.4 GB. It repeated R17's first
two passes exactly (10,093 violations after the first, 875 after the second), reached 37 after
the third and stayed at 34 from the sixth:

::

  [INFO DRT-0199]   Number of violations = 34.
  violation type: Metal Spacing
        srcs: net:cr_valid\[12\] inst:u_tile5
        bbox = (264.9110, 289.8180) - (264.9240, 289.8360) on Layer M2

All 34 are M2 spacing markers 13 nm wide at x = 264.911 um, where the spine meets the mirrored
tiles 4 and 5, on credit, load and tile nets that reach the tiles' spine-edge pins. The other six
tiles have none. The cause has not been read further.

Finish and netlist
------------------

The first sign-off run stopped in ``equiv``:

::

  ERROR: Cannot add cell `\clk_core_root' because a signal with the same name was already created

The top's clock script names each trunk, tap and delay buffer's output net after the buffer, and
Yosys keeps cells and wires in one namespace. The finish stage now gives such nets a suffix
(f8d9afd, 117 nets), and the second run passed ``equiv``.

Sign-off
--------

The second run passed lock, design, size, bench, structure, equiv, rtl, coverage, gatesim,
mutants (the top's draw), placement, power, grid, parasitics, corners and macros. It was then
stopped by the out-of-memory killer in ``drc`` after 70 minutes, when its Python process held
35.8 GB, at 40 of 504 windows. The 40 windows done held 38,968 markers, most in the via-enclosure
classes (V5.M6.AUX.2 12,590, V4.M5.AUX.2 6,354, V6.M7.AUX.2 3,996); whether these classes lie
beyond a stock block's was not judged, since the check did not finish. At 8 jobs the whole deck
would take about two hours. routing, ir, lvs, clocks, sdc, constrained, exceptions, levels,
goals and faults were not reached in that run.

A run of the remaining checks with ``--only`` passed crossings (4 of 4, with the static entry
below) and was stopped by the out-of-memory killer in routing (23.6 GB) when a CI run started
beside it. A second one, without routing, was stopped in ir, when its process held 41.4 GB,
beside a flat timing session of about 12 GB. The machine has 47 GB, so the top's IR needs the
machine to itself, if it fits at all.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
setup, func, SS             -153.5 ps, 951 of 11,264 endpoints, TNS -34.8 ns
                            (``cr_bytes[206]`` to ``u_tile7/cr_bytes[10]``)
hold, func and shift, SS    -46.4 ps, 972 of 11,310 endpoints, -25.2 ns in all
                            (``cb_in_data[648]`` to its stage-1 register)
hold, TT and FF             -11.2 ps and -19.4 ps (``scan_in[48]`` to its chain's first flop)
electrical, slew            92 pins over 0.32 ns at SS, 14 at TT and FF; worst
                            ``u_tile4/tile_id[2]`` at 1.062 ns
electrical, port buffers    ``scan_out[50]`` and ``scan_out[51]`` meet logic directly
crossings                   48 scan inputs of the tile chains with no crossing entry
==========================  ===============================================================

Causes
------

* Clock balance. The clock stage delays the north taps of both clocks (16 delay buffers on
  ``clk_core``'s, 15 on ``tm_clk``'s) to match the latency that it estimates for the south
  taps, with M5's resistance and capacitance for the trunk. Sign-off's extraction reads the
  trunk faster: tile 7's clock pin is at 413 ps, against 538 ps with the estimate, so the
  north band's credit and load registers, clocked at 725 ps, launch 124 ps after the south
  row's tile registers (413 ps and the tile's 188 ps). The same holds for ``tm_clk``, where
  stage 1 in the north launches late to stage 2 in the south (-108.4 ps) and its input ports
  miss hold at stage 1. The flow's own extraction in the finish stage read the trunk faster
  still (27 to 31 ps a stage, against 54 to 81 ps at sign-off), and its report (-113.4 ps) was
  not used to judge.
* Slew. Synthesis makes one tie cell for each constant, so one tie-high net reaches the
  ``tile_id`` pins of every tile.
* Port buffers. The chains are stitched after ``buffer_ports`` has run, and the stitching
  replaced the port buffer of each scan output with the chain's last flop.
* Crossings. The func constraints cut the tile chains' scan inputs for setup, and sign-off
  takes an input with a false path as asynchronous.

Fixes since
-----------

* A static crossing entry for the tile chains' scan inputs, in func only.
* In the flow (placed at R20, not yet routed): scan ports keep or get a buffer beside their pin when the
  chains are stitched, each chain ends at its domain's flop nearest its scan output, and a tie
  cell is placed beside each load.
* Not yet done: the taps' balance. The trunk's delay must be estimated as sign-off extracts it,
  or the taps balanced again after global routing.

Not run
-------

The top has no DRC, IR or LVS figure, and no figure from sign-off's routing, clocks, sdc,
constrained, exceptions, levels, goals or faults checks. Of the project's own checks, SLVT share
(8.24% over the block), channels (10.12 um) and load latency (4 cycles) passed on this run, and
the scan shift simulation passed on all 52 chains of the routed top with R12's tile. The flat
skew check's first session read 5,207 unannotated drivers, which fails the check, before the
out-of-memory killer stopped it. They are the clock trees' dummy loads (``clkload*``, 616 in
each tile and 279 in the top), whose outputs drive no net, so the check now leaves out drivers
with no load (6d32cde). With that change the check read, at SS in func only, 216.5 ps of
``clk_core`` skew over 57,732 registers, from the row register ``row_quadrant_q[5]`` (earliest)
to a register of tile 4 (latest), against 100 ps. Flat timing, the skew at FF and IR at clock
cells were not run.
