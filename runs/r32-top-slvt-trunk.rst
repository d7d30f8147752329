The top with an SLVT trunk against R30's routed tile
====================================================

R32 took the top from synthesis to GDS against views of R30's routed tile (b96fe5f's tile
build, views written by 9716dd6's script, one session for each of SS, TT and FF). The flow is
that of effff7b, whose clock script differs from R31's in three things, each aimed at R31's
hold miss at FF:

* the trunk, the taps and the delay buffers are SLVT (BUFx12, and BUFx16f at the tiles' taps);
* each tile row's tap drives its two clock pins itself, with no tree below it, where the tree
  builder had put two more buffers and 65 ps;
* taps are padded with SLVT HB4xp67 (about 53 ps each at SS) and then SLVT BUFx2, one buffer at
  a time, each step measured.

The tile's views give an insertion delay of 272.2 ps at SS and 188.6 ps at FF (midpoints of the
clock pin's min and max arcs). Synthesis to placement took 12 minutes, the clock stage 9, global
route 16 and detailed route 44 (eight threads, eight passes: 8,898, 766, 522, 42, 20, 11, 4 and
0 violations, peak 31.2 GB); the final stage and GDS took 9.

Stages
------

Figures are the stage reports' (SS for setup, the worse of SS and FF for hold).

=====================  ==================  ==========  ==========  ======  ==========  =====
Stage                  ``clk_core``        ``tm_clk``  Hold        Cells   Area (um2)  SLVT
=====================  ==================  ==========  ==========  ======  ==========  =====
placement              +24.0 ps            +17.8 ps    +12.1 ps    26,315  5,500.8     0.0%
clock tree             +12.0 ps            +78.1 ps    -7.6 ps     43,750  6,862.3     1.9%
global route           -35.1 ps, -0.20 ns  +144.0 ps   -21.5 ps    43,750  6,862.3     1.9%
global route,          -13.9 ps, -26 ps    +140.9 ps   -35.8 ps    44,133  6,922.3     2.1%
repaired
final (extracted)      -5.4 ps, -15 ps     +60.7 ps    -43.6 ps    44,133  6,922.3     2.1%
=====================  ==================  ==========  ==========  ======  ==========  =====

R31 (R29's views, the RVT trunk) had +3.7 ps and hold -26.8 ps after the tree with 44,507 cells,
and -0.5 ps with hold -100.8 ps after global-route repair.

The clock stage's balance (``4_cts.taps.txt``):

::

  tile insertion delay 272.2 ps
  clk_core_tap_north      269.5 ps,  6 delay buffers,  592.1 ps
  clk_core_tap_tiles0     415.5 ps,  3 delay buffers,  589.8 ps
  clk_core_tap_row0       262.9 ps,  6 delay buffers,  586.0 ps
  clk_core_tap_tiles1     474.1 ps,  2 delay buffers,  595.7 ps
  clk_core_tap_row1       294.8 ps,  7 delay buffers,  589.3 ps
  clk_core_tap_tiles2     533.9 ps,  3 delay buffers,  585.5 ps
  clk_core_tap_row2       315.7 ps,  5 delay buffers,  585.7 ps
  clk_core_tap_tiles3     584.1 ps,  0 delay buffers,  584.1 ps
  tm_clk_tap_north        229.3 ps,  4 delay buffers,  446.3 ps
  tm_clk_tap_south        443.7 ps,  0 delay buffers,  443.7 ps

R31 had up to 18 delay buffers a tap and about 750 ps at ``clk_core``'s registers. A scratch
session on the clock-stage database walked the clock to tile 7's pin and to a north-band
register at both corners: the tile pin is at 313.0 ps at SS and 234.5 ps at FF (a factor of
1.33, the trunk's stages being wire-bound, with 70 ps of slew at each trunk buffer and 131 ps at
the tile pin), the register at 574.7 and 337.5 ps (1.70). With the tile's 272.2 and 188.6 ps,
the tile's registers are balanced with the top's at SS and about 85 ps after them at FF, which
the clock stage's hold repair covers with buffers on the tiles' inputs.

Sign-off
--------

``signoff run signoff/spray_top.toml --only`` with every check but drc and the function checks
(bench, coverage, mutants, gatesim, rtl), at effff7b with 12 jobs, on the final database. drc
was left out for time (it took 2 h 10 min on R18's layout); the function checks had passed at
the top on this RTL before. Results of the checks that had finished when this record was
written:

=============  ========  ================================================================
Check          Result    Figures
=============  ========  ================================================================
slack          open      setup -5.4 ps at SS in func (5 of 12,864 endpoints, TNS -15.1 ps);
                         hold -43.6 ps at SS (60 endpoints), -89.4 ps at TT (873) and
                         -134.7 ps at FF (1,570, TNS -110.9 ns), func and shift alike
electrical     open      26 pins over 0.32 ns at SS, 5 at TT, 2 at FF; worst 0.384 ns
ir             open      8.57% on VDD, 9.52% on VSS, against 1.6%
lvs            pass      8 items (the run failed it only on its pending row, now removed)
others         pass      design, size, equiv, structure, placement, grid, macros, power,
                         crossings, parasitics, corners
=============  ========  ================================================================

Hold. The worst hold path at FF runs from ``tmd6_credit[1]`` through its port buffer and six
hold buffers into tile 6. The budget counts from the mean arrival, 347.6 ps, at a register of
tap ``row0``; tile 6's clock pin is at 390.4 ps, of which the two trunk stages from row 0 to
row 2 take 117 and 131 ps. Sign-off's SPEF gives each trunk net between tile rows about
3.6 kohm and 38 fF (``clk_core_trunk0_net`` 3,613 ohm and 38.1 fF), 22.6 ohm and 0.24 fF a
micron, where the clock stage estimated 20.3 ohm and 0.090 fF (R18's figure). The taps were thus
balanced against a trunk much lighter than the routed one, and because wire delay is the same
at every corner while the registers' buffers speed up, the tiles' registers come later than the
top's the faster the corner: the miss grows from 43.6 ps at SS to 134.7 ps at FF.

Slew. The 26 pins are on routed nets into credit-return, load and remote-load registers (``cr_bytes[169]``,
``u_loads.remote_q[189]``, ``local_load[27]``), which the global-route stage repaired with a
20% margin on its own estimates; no stage repairs slew after extraction.

IR. The drop is worst in the north band's top rows, at the cell bus's stage-1 clock and input
buffers near (268, 655) um, above the last bump row (VDD bumps at y = 617 to 633 um), and exceeds
1.6% over most of the spine (pictures ``runs/spray_top_ir_VDD.png`` and ``_VSS.png``, drawn by
``scripts/ir_map.py`` at 4 um bins). The grid's part in it was not examined.

Next
----

c97cbc6 puts a trunk buffer midway between tile rows, a tap beside each tile's clock pin and the
extracted figures in the clock-wire estimate. The first two, run from R32's placement in scratch
with the old estimate, gave hold +4.2 ps after the clock stage with 41,600 cells (R32: -7.6 ps,
43,750), and after global-route repair -5.6 ps setup and -32.4 ps hold (R32: -13.9 and -35.8 ps).

c97cbc6 itself, with the new estimate, was run from R32's placement through global route in a
separate build (not routed in detail): the taps then balance at about 780 ps, since the
estimated trunk reaches tile 7's pin after 508 ps at SS, and after the stage's repair hold is
-56.0 ps at FF (37,947 cells). At global route, after repair, ``clk_core`` reads -53.9 ps (TNS
-0.18 ns), ``tm_clk`` -16.1 ps, and hold -56.3 ps, with 38,327 cells and SLVT 4.6%. The trunk
stays wire-bound with a buffer every 80 um, so the tiles' pins keep a larger share of
corner-independent delay than the registers' branches. The next change to try is a trunk whose
delay the tiles and the registers share: the registers' taps fed from the trunk's far end, or
a trunk on wide M7 wires with a non-default rule, so that wire delay is small against the
buffers' at every corner.

Flat skew
---------

The project's own skew check (``scripts/check_flat.py skew``, func, SS and FF, four threads)
read sign-off's final netlists and SPEF of R30's tile and R32's top, 89,124 registers, every
net annotated. It fails its 100 ps bound at both corners: 239.8 ps at SS, from
``u_quantize.credit_q[112]`` (earliest) to ``row_quadrant_q[4]`` (latest), both top registers,
and 270.0 ps at FF, from the same register to one of tile 7's in-flight count registers. Each
session took 41 (SS) and 21 minutes (FF); one sample of the SS session read 34.5 GB. Flat timing was not run.
