The top's load broadcast by row
===============================

R26 takes the top through floorplan, placement and clock tree (``make top-cts``) with a copy of
the load broadcast register for each tile row (8a3b4a0) and the floorplan that places them
(3240354, then 30% of the way toward the north edge at eaf6055).
The tile views are those of R25's clock stage, written in one session a corner
(``TILE_VIEW_SOURCE=4_cts``): the tile with its clock tree and hold rounds, 309.1 ps of insertion
at the estimate.

Causes and fixes
----------------

* ``clk_core`` after the tree (R23, -99.6 ps): one broadcast register for each ``bc_load`` bit
  drove all eight tiles and reached the south row 588 ps after its clock. There are now four
  copies, one for the two tiles of each row, kept apart in synthesis, with the load latency
  still 4 cycles (the function checks at 8a3b4a0 passed: bench, coverage 99.4% lines and 99.1%
  branches, mutants 100% and 90% in control logic, with the same two control survivors).
* With the copies level with their tile pins, the lane from the merge into the south row's
  copies began with the quadrant strap's register, which drove the selects of all 256 merged
  bits through 300 ps of fanout tree: -106.1 ps at placement. The selects now come from 16
  copies of the strap register, one for each four uplinks. The strap changes only in reset.
* Level with their pins, the south row's copies still missed by 48.5 ps after the tree on that
  lane, with most of the period to spare between the copy and the tile. They now stand 30% of
  the way from their pins toward the north edge.
* ``tm_clk``: stage 1's valid register was tried halfway down the spine and in the south band.
  Both are off the north band, where the free ``tm_clk`` registers are clocked about 200 ps
  before the gated data registers whose mean the port budget counts from, so the input port
  missed by 43.3 ps (halfway) and 167.4 ps (south). It stays in the north band.

Three floorplan faults showed on the way, all from the rows being cut around the tiles (759a365),
which no run had placed since:

* The credit registers were given the three rows nearest their height, which were now three
  pieces of one row, and they overlapped. Rows are now chosen among the pieces that reach the
  registers' x.
* The keep-out beside each tile's spine edge covered the end cap that tapcell put at the end of
  each cut row, and the detailed placer counted 2,054 end caps as out of their rows. The keep-out
  now starts after the end cap.
* Repair sized fixed cells up over their neighbours: a port buffer to BUFx12f and cell-bus flops
  to SDFHx2. Fixed cells are now released to the legalizer once global placement is done.
  Marking the port buffers dont-touch instead left their supply pins unconnected, since global
  connection skips such cells.

Results
-------

================================  ==================  ==================  ==================
SS, func                          R23, placement      R26, placement      R26, clock tree
================================  ==================  ==================  ==================
``clk_core`` WNS                  +0.7 ps             +24.9 ps            +0.2 ps
``clk_core`` TNS                  0                   0                   0
``tm_clk`` WNS                    met                 +18.2 ps            +75.4 ps
hold, worst (FF)                  -                   -                   -26.0 ps
cells                             27,489              26,434              45,861
cell area                         -                   5,503.5 um2         7,032.1 um2
SLVT                              0.8%                0.0%                1.4%
================================  ==================  ==================  ==================

The R23 clock-tree row read -99.6 ps (``clk_core``) and -20.0 ps (``tm_clk``). R26's clock stage
inserted 18,317 hold buffers for 3,524 endpoints. The worst hold miss left is ``ing3_tx_ready``
into tile 3 at FF, where the tile's view asks for the bit 166.8 ps after its clock pin and the
port's budget counts from the top's mean arrival. The worst setup path after the tree is an
egress-state port into its input register. The taps were balanced to 786 to 807 ps with the
view's 309.1 ps of tile insertion; the report lists no tap for row 3's registers, which was not
looked into.

Global route
------------

The stage's first run on this database read the top's ``tm_clk`` hold at -107.6 ps, from
``cb_in_data`` into stage 1. The constraints had been read before any wire estimate, and
``at_mean_arrival`` had taken as the inputs' reference the register whose clock arrived nearest
the mean by cell delays alone: stage 1's free valid register, 308 ps before the register that it
takes with the wires. A scratch session on the clock-stage database read the hold on
``cb_in_data[103]`` at -99.3 ps with the first order and +208.9 ps with the second. The clock
stage and the global route now read the constraints again after the estimate (ff8b0de). The
clock stage read the same figures in either order; the rows below are from the second run.

==============================  ==================  ==================
SS, func                        global route        after repair
==============================  ==================  ==================
``clk_core`` WNS                -66.0 ps            -18.2 ps
``clk_core`` TNS                -4.7 ns             -2.3 ns
``tm_clk`` WNS                  +84.0 ps            +84.0 ps
hold, worst (FF)                -                   -88.3 ps
cells                           45,861              46,234
SLVT                            1.4%                3.1%
==============================  ==================  ==================

The worst setup path after repair is an egress-state port into its input register, whose budget
counts from the register nearest the mean clock arrival. The top repairs no hold at global route
(a setting of the top's from R18), and the worst hold misses are the descriptor links' ready
inputs into the tiles at FF (``ing7_tx_ready``, -88.3 ps), where the tile's view asks for the bit
166.8 ps after the tile's clock pin. No congestion report was written, which the router does only
with overflow.

Not run: detailed routing and sign-off of this top.
