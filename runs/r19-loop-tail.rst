The loop's tail at placement, and eight scan chains
===================================================

R19 is the tile of R15's loop rework placed again (``make tile-place``, SS, ideal clocks) after
further RTL changes, in five runs (A to E) from d1002f1, which is R15's RTL on main's flow. The
kept states are e7c3ad3 (run C) and 58fcb83 (run E). R20 is the integration of that work with
eight scan chains a tile and the flow's scan and tie-cell changes, placed at both levels.

Causes
------

* Synthesis ignored the hierarchy that the RTL asks to keep. The Slang front end flattens the
  design, so the search and the candidates were mapped with the rest of the tile, and the
  mapper's delay target made no difference on the flat tile (targets of 840 and 1 ps gave the
  same netlist). The loop's paths came out as ripple carries and chains of x1 gates.
* Lane 1's same-cycle bypass reached the eligibility compares through one threshold multiplexer
  and its 512 loads (-234 ps at R15).
* Each uplink's sequence number was updated through the winner's uplink number (-230 ps).
* Registers that the RTL holds apart were merged by synthesis: the L registers joined their far
  copies, which put the S mask select on a distant copy (-95 ps in run C).

Fixes
-----

* The tile's setup (``synth_keep_hierarchy``) makes the front end keep the hierarchy. The kept
  blocks are mapped with no delay target, for least depth, and flattened again before the
  netlist is written, since placement's repair buffers nothing inside a kept module. New kept
  blocks: ``tile_update`` (the select of the next count and eligibility), ``tile_sum`` (credit
  merge and one length sum for each amount copy) and ``tile_increments`` (sequence number +1
  and +2).
* Eight threshold copies, each resolving lane 1's bypass beside it (run C). In run E the compare
  no longer adds count and spray first: it compares the high bits against the threshold in
  carry-save form for both carries out of the low ten bits, and the carry selects.
* Each uplink advances its own sequence number by one for each lane that sprays to it, since a
  winner is one-hot; lane 1 reads the next number of a shared uplink. The spray flag has eight
  copies.
* ``keep`` on the original L registers.
* The candidates take the lengths unwidened. Widened, a constant bit became one tie-low cell
  with 603 loads and up to 7.6 ns of slew, which spoiled runs A and B.

Results
-------

Worst slack in ps and failing endpoints, at placement after the flow's setup repair:

=====================  ============  ============  ============  ============  ============  ============
Group                  R15 6e7655c   A             B             C e7c3ad3     D             E 58fcb83
=====================  ============  ============  ============  ============  ============  ============
eligibility            -234 (512)    -436 (512)    -494 (512)    -244.5 (512)  -274 (512)    -155.1 (512)
``u_inflight.count``   -231 (1,283)  -281          -280          -242.2        -229          -155.1 (1,282)
``u_stamp.psn``        -230 (684)    -198 (227)    passes        passes        passes        passes
credits                -132 (239)    -39           -55           -46.5 (98)    -65           -44.9 (50)
threshold copies       -             -83 (77)      -71           -49.5 (15)    -87 (83)      -100.7 (109)
mask classes           passes        passes        -27           -31           passes        -59.2 (50)
``tmd_desc``           -102          -320          -95           -82           -94           -81.8 (11)
WNS                    -234.3        -436.3        -494.4        -244.5        -273.9        -155.1
TNS (ns)               -413.1        -415.5        -412.9        -292.5        -304.1        -222.1
cells                  103,973       115,168       118,133       118,135       118,412       118,724
flops                  10,326        10,543        10,557        10,557        10,932        10,588
SLVT                   2.4%          1.9%          1.8%          1.8%          1.7%          1.8%
=====================  ============  ============  ============  ============  ============  ============

Run A passed the kept hierarchy to OpenROAD, whose repair then found nothing to buffer inside
the kept modules. Run D had 16 spray-amount copies in place of 8 (344 more flops), and the
decoded takes loaded the eligibility bits; run E went back to 8 copies and chooses eligibility
from the winners. Synthesis of run E gives 114,853 cells.

The worst paths of run E run along the search's winner tail: each winner drives its four take
gates, and each take 22 select gates, for the count and the eligibility of its uplink. The
setup repair works on the single worst endpoint, so the x1 drivers of the other 63 uplinks stay
small. Repair beyond the worst endpoint, or a fanout limit, has not been tried.

Scan chains
-----------

The reworked tile's 10,326 flops fill six chains with 1,721 each, against about 1,500. The tile
now has eight chains (1,291 each) and the top 68 (tile t on chains 8t to 8t + 7, the top's own
on 64 to 67). At 6a0daff the tile placed at -237.2 ps with eight chains, its floorplan and scan
check passed, and the scan shift simulation passed on all eight chains of the placed netlist
and on all 68 of the placed top.

Integration (R20)
-----------------

At fe50f5c (R15's RTL, eight chains, the scan ports buffered after stitching, and each chain
ending at its domain's flop nearest its scan output) the tile placed at -237.2 ps, TNS -386 ns,
104,340 cells, SLVT 2.1%, with every chain at 1,289 to 1,291 flops, and its floorplan check and
scan shift simulation passed. The top placed at 3d5973a against views from that placed tile
(a die of 501.8 by 627.2 um) at -84.9 ps for ``clk_core`` (TNS -2.4 ns) and no ``tm_clk``
miss, 28,852 cells, SLVT 2.6%. Its worst path runs from the north band's credit registers to
tile 7 (``cr_bytes[223]``), and the scan outputs no longer miss: before the chain-end change,
at 6a0daff, ``scan_out[65]`` missed by 220.4 ps from a north-band register. The top's
floorplan check passed.

Not checked
-----------

The CI run on a clean clone of the merged commit (6b415ca: run E's RTL, eight chains and the
flow's changes) placed the tile at -193.1 ps, TNS -278 ns, 118,761 cells, SLVT 2.0%, 38 ps worse
than run E. Its worst path starts at a threshold copy, an SDFHx1 that drives 22 loads with 296 ps
of slew, into uplink 32's eligibility compares; in run E that group read -100.7 ps. The cause of
the difference (the chains, the scan-port buffers, the tie cells or the placer's start) was not
separated. Sign-off's bench, coverage and mutants passed at both levels on the
merged RTL at 39f64c9: lines and branches 99.3% and 99.1% (tile), 99.4% and 99.1% (top);
mutants 96.7% with 100% of control (tile, survivor ``reset_copy_n[5]``) and 96.7% with 90% of
control (top). The top's draw leaves one datapath survivor in run E's new compare, bit 1 of
``high_count & high_amount`` inverted in a partial carry of uplink 39's lane 0 candidates in
tile 0, which needs a better test; the other two are the older control survivors
(``tx_ready_delayed``, and ``!reset_n`` stuck at 0 in the sequence-number reset). No run after
R15 has reached the clock tree.
