The top against main's tile, through the clock tree
===================================================

R23 takes the top through floorplan, placement and clock tree (``make top-cts``) on the flow of
R22 (a51de8c, then 29f165e and 7c06fb6), against views of main's tile written from a clock tree
built on R21's placed tile in a scratch script (``clock_tree_synthesis`` as the tile's clock stage
runs it, with detailed placement, and no repair). The views were written from that database in
one session a corner (``VIEW_SOURCE=4_cts``). The tile is 217.2 by 149.0 um, and the top
525.1 by 656.4 um.

The views carry a tree with no hold or setup repair behind it, estimated with M5's wire figures:
its insertion reads 315.1 ps (299.8 to 434.0 ps, 134 ps of skew at the estimate). The top's
figures after the tree depend on that, and are taken again on the routed tile's views.

Floorplan
---------

With the wider die, the bump checkerboard's eleventh column fell at x = 525.0 um, 0.1 um inside
the die, where no M9 strap of its net lies, and the floorplan stopped. Bumps are now counted only
where their 20 um footprint lies inside the die (29f165e): 10 columns by 13 rows, 195 feed
points a net, which ``signoff/spray_top.power.toml`` now holds.

Results
-------

==============================  =======================  =======================
SS, func                        placement                clock tree
==============================  =======================  =======================
``clk_core`` WNS                +0.7 ps                  -99.6 ps
``clk_core`` TNS                0                        -23.2 ns
``tm_clk`` WNS                  met                      -20.0 ps
hold, worst                     -                        -50.4 ps
cells                           27,489                   47,625
SLVT                            0.8%                     1.8%
==============================  =======================  =======================

The clock stage balanced every ``clk_core`` tap to 796 to 815 ps (tile taps counted with the
tile's 315.1 ps), which took 19 and 20 delay buffers at the north band's and row 0's register
taps.

* ``clk_core``: the load broadcast. One register drives each ``bc_load`` bit of all eight tiles.
  Clocked at 824 ps in the north band, it reaches tile 3 through four BUFx16f repeaters 588 ps
  later. The tile's view asks for the bit 143 ps after its clock pin (430.6 ps). The register
  needs a copy for each tile row, placed toward its row as the credit registers are, which is an
  RTL change.
* ``tm_clk``: the ungated valid bit of stage 1 to the stage-2 clock gates in the south band.
* Hold: 3,659 endpoints at -128.9 ps before repair, -50.4 ps after 15,562 hold buffers, worst on
  the descriptor inputs of tile 3, against a tile view whose own input registers had no hold
  repair.

The first run of the stage repaired setup with buffer removal allowed. Its setup repair took out
eight repeaters of the broadcast and left ``bc_load[103]`` on one INVx11 driving all eight tiles
(148 fF, 2.76 ns of slew): -110.0 ps before repair, -516.3 ps after it, -521.4 ps at the
stage's end. Setup repair at the top now runs with ``-skip_buffer_removal`` after the tree and at
global route (7c06fb6); the second run above went from -110.0 to -89.2 ps in repair and ended at
-99.6 ps after hold repair.

The credit registers, halfway to their tiles, meet on the way out (+102.1 ps into tile 7) and
miss on the way in by up to 34.8 ps (``ucr_valid[14]`` to its register, in a scratch timing
session on the stage's database), since the ports leave 420 ps of the period and the tile pins
480 ps, and the row taps that clock these registers are padded as late as the north band's. The
floorplan now places them 40% of the way from the north edge (74ee1c2). A third run of the
floorplan, placement and clock stages with that setting met at placement (both clocks), and after
the tree read ``clk_core`` -91.6 ps (TNS -19.6 ns, the load broadcast again), ``tm_clk``
-20.6 ps and hold -52.4 ps after 15,568 buffers, with the credit inputs at +9.3 ps
(``cr_valid[15]``) and the outputs at +73.0 ps (tile 3's ``cr_valid[1]``).

Not run: global and detailed routing, sign-off.
