Packet-spray block
==================

The packet-spray block serves one quadrant of a 51.2 Tb/s scale-out Ethernet switch. The switch
has four of them. Each of the block's eight tiles takes two 96-bit descriptors a cycle from one
1.6 Tb/s ingress pipe, chooses an uplink for each from the path group that the descriptor names,
stamps it with that uplink's path sequence number, and sends two 128-bit descriptors a cycle to
the traffic manager (TM). The top level turns the quadrant's egress state into 4-bit loads,
merges them with 48 remote loads, broadcasts all 64 loads to the tiles, delivers uplink credit
returns to them, and carries the TM's 1,024-bit cell bus through two register stages. At
1.19 GHz two descriptors a cycle carry 1.6 Tb/s of minimum-size packets.

The port-level behaviour, register map and cycle rules are given in the interface
specification (Interface). This document gives the structure that implements them, its
floorplan, clocking and power, and how the main sizes and margins were derived. The kit is
ASAP7. There are no memory macros, so all storage is flip-flops.

Levels
------

==============  ====================================================  ===========  ================
Level           Contents                                              Routing      Planned cells
==============  ====================================================  ===========  ================
``spray_tile``  one tile, hardened once, placed as ``u_tile0`` to     M1 to M6     26,000
                ``u_tile7``
``spray_top``   the eight tiles and the top logic                     M1 to M7     14,000 of its own
==============  ====================================================  ===========  ================

The tile is hardened once and placed eight times. Its supply pins are on M6. The top routes
signals up to M7 and carries power on M8 and M9 from bumps. Sign-off limits of each level are
held in ``signoff/NAME.limits.toml``, which are the specification's and are not edited.

Clocks, modes and resets
------------------------

============  ============  ===========  ==========  ============================================
Clock         Port          ``func``     ``shift``   Contents
============  ============  ===========  ==========  ============================================
``clk_core``  ``clk_core``  0.840 ns     10 ns       tiles and all top logic but the cell bus
``tm_clk``    ``tm_clk``    0.909 ns     10 ns       the two cell-bus stages
============  ============  ===========  ==========  ============================================

The clocks are asynchronous and no signal crosses between them. Uncertainty is 25 ps for setup
and 8 ps for hold in both modes. Setup is signed off at SS (0.63 V, 100 C) with 5% on-chip
variation, hold at SS and FF. Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it
at 1 with both clocks at 100 MHz.

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable tied to
``scan_en``. A gated register that has a reset takes its enable ORed with the reset, so that
the reset always gets an edge. Every flip-flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous one.

``rst_core_n`` and ``tm_rst_n`` each pass a two-register synchronizer (``reset_sync``) in their
own clock in the north band. The synchronized core reset reaches the tiles through one register
for each tile row, and each tile registers its ``rst_n`` pin once more before distributing it.
A reset of one domain leaves the other running. The cycle rules are in the interface
specification.

Tile
----

===================  ============================================================================
Module               Function
===================  ============================================================================
``tile_ingress``     per lane: pin registers, 8-entry FIFO, ingress link state and credit return
``tile_lookup``      decode, read of the group's mask and threshold, configuration write and read
``tile_config``      ``NUM_GROUPS`` masks (64 bits) and thresholds (10 bits)
``tile_select``      per lane: S registers, search, winner and flags
``tile_search``      least-class search with the dithered tie-break, one-hot winner
``tile_inflight``    64 in-flight byte counts, credit merge, eligibility registers, update
``tile_candidates``  per uplink: candidate counts and next-eligibility compares
``tile_update``      per uplink: next count and eligibility, chosen by the winners
``tile_stamp``       64 PSNs and restart bits, stamping
``tile_egress``      output registers, TM credit counters, issue control, TM link state
``tile_lfsr``        dither source, seeded from ``quadrant_id`` and ``tile_id``
===================  ============================================================================

The pipeline runs R (pin registers), Q (FIFO), L (lookup), S (select), P (stamp) and O (output
registers). Issue control pops the FIFO only when the TM link is up and the lane holds a TM
credit, so the stages after Q never stall. The 96 payload bits travel in a plain register
pipeline beside the descriptor edge and rejoin the stamp in P. A configuration read replaces
payload bits 94:21 with the group's mask and threshold as it leaves L.

The in-flight loop
~~~~~~~~~~~~~~~~~~

A descriptor in S must see the counts that include every spray of the cycle before, so the
loop from the search back to the state that the next search reads closes in one cycle and cannot
be pipelined. The loop is kept free of compares and adders by registering eligibility:

#. eligibility register: for each lane and uplink, whether the uplink is below the threshold
   of the descriptor now in S,
#. mask classes: for each lane, uplink and load c below 15, whether the uplink is in the mask
   with load c or less, registered with the mask from the load pins, which carry in L the loads
   that the load register holds in S,
#. search (``tile_search``): each uplink's class is its load, plus 16 when it is not eligible,
   and a six-level tree keeps at every node the half with the lower least class, or on a tie
   the half that the dither bit prefers. This gives the lowest (uplink XOR dither) among the
   least-loaded eligible uplinks, or among the mask's uplinks when none is eligible, as a
   one-hot winner. The two lowest levels compare the loads of each pair directly, and the
   upper levels compare thermometer codes of the loads present in each half. The winner is
   registered one-hot for P, which reads the sequence numbers with it. Each uplink's sequence
   number advances from its own value by one for each lane that sprays to it,
#. update: the two winner bits of each uplink select one of four prepared values for its count
   and for each lane's next eligibility.

Beside the search, each uplink forms its candidate counts for no spray, lane 0, lane 1 and both
lanes (``tile_candidates``), held at 2\ :sup:`20` - 1, and compares each against the thresholds
of the descriptors then in L, which will be in S in the next cycle. These compares give the next
eligibility, so a credit reaches the eligibility one cycle after it reaches the count. The
merged credits are registered for each uplink a cycle ahead, as 0 on an uplink with none, and
each candidate count is the count plus its spray amount less that credit, held at 0 and at
2\ :sup:`20` - 1. The three terms are reduced to two before the carry chain, so the loop holds
one carry chain and no read of another uplink's count. The spray amounts, the credit pin
registers and the L thresholds are held once for every eight uplinks, and each eligibility
register four times, one copy for each third of the load classes and one for the pair compares.
Each threshold copy holds lane 1's bypass flag and lane 0's threshold field beside it and
resolves the bypass locally. The candidates, the search and the update select are each mapped
as a block of their own in synthesis.

The loop budget at SS is derived as follows. Of the 840 ps period, 25 ps is uncertainty, and the
scan flop's clock-to-output (about 90 ps) and setup (about 40 ps) take 130 ps. With 5% late
derate the remaining 685 ps holds about 650 ps of cells and wires. A complex ASAP7 gate takes 40
to 60 ps at SS, so the loop must be about 14 gates including the buffers that its fanout needs.
The search is six tree levels of about two gates each, and the update two more. LVT or SLVT
cells are allowed on the loop within the 32% SLVT limit.

Sizing
~~~~~~

``NUM_GROUPS`` is the sizing parameter, with 16 planned and 8 to 24 allowed. It is set once, at
the first synthesis, to bring the tile nearest 26,000 cells. Every value in range leaves the tile
well above that figure, because the in-flight unit alone takes about half of it, so
``NUM_GROUPS`` is 8. Each group costs about 330 cells. The run records give the counts.

Top
---

================  ==============================================================================
Module            Function
================  ==============================================================================
``top_quantize``  16 egress ports: occupancy and credit to a 4-bit log-scale load
``top_loads``     merge of 16 local and 48 remote loads, a 256-bit broadcast register per tile row
``top_credit``    16 credit-return lanes, lanes 2\ *t* and 2\ *t* + 1 to tile *t*
``top_cellbus``   two stages of 1,024 data bits and valid on ``tm_clk``
================  ==============================================================================

The load path takes four ``clk_core`` registers from the ports to the tiles: egress-state port
register, quantizer register, broadcast register and the tile's load register. The remote loads
pass a plain register in place of the quantizer. The broadcast register has one copy for each
tile row, placed in the spine level with the row's ``bc_load`` pins, so the long wire from the
north band lies between the merge and the copies and each copy reaches its two tiles within a
few micrometres. The latency is 4 cycles for every tile, within the limit of 6.

Credit returns are registered once at the north edge and reach the tiles' ``cr_*`` pins in the
next cycle. The cell bus enters at the north edge and leaves at the south edge. Its valid bits
run on the free ``tm_clk`` with the reset, and only the data registers are gated (stage 1 by
``cb_in_valid``, stage 2 by stage 1's valid), in groups of 64 bits.

Floorplan
---------

The outline is 0.8 wide to 1 high. Tiles stand in two columns of four beside a central spine,
tile 0 at the north-west and tile 4 at the north-east. The east column is mirrored about its
vertical axis, so every tile's descriptor pins face its die edge.

============================  ====================================================================
Region                        Contents
============================  ====================================================================
west and east strips, 4 um    the top's port buffers for the descriptor links
tile columns                  tiles 0 to 3 (west) and 4 to 7 (east), channels at most 12 um
spine, about 80 um            cell bus, load broadcast and credit lanes, north to south on M5 and
                              M7, row taps on M4 and M6, the row reset and broadcast registers
north band, about 20 um       input registers, quantizer, load merge, synchronizers,
                              cell-bus stage 1
south band, about 10 um       cell-bus stage 2
============================  ====================================================================

Each tile carries its 460 descriptor, credit and ready pins on its descriptor edge on M4 and M6,
with ``ing_desc`` bit *i* next to ``tmd_desc`` bit *i*. Its spine edge carries ``bc_load``,
``cr_*``, clock, reset, straps and scan. Inside the tile the FIFOs and the payload pipeline lie
along the descriptor edge, and the selectors, counts and load registers toward the spine.

The tile core is sized for 56% utilization after routing. Scan, the clock tree and repair add 8
to 24% to the cell area after synthesis, so the first core is the scan netlist's cell area times
1.2, divided by 0.56. The die height is then four tile heights, three channels and the two bands,
and the width two tile widths, two strips and the spine. The figures of the first synthesis and
the outline that follows from them are in the run records. The die area at RTL freeze follows
from the routed tile's area at 56%.

Clock tree and scan
-------------------

``clk_core`` enters at the north centre and runs down the spine as a trunk with one tap for each
tile row. Each tap drives both tiles' clock pins and the row's top registers, balanced against
the tiles' own insertion delay as their timing views give it. Skew across all ``clk_core``
registers, flat, is at most 100 ps. ``tm_clk`` enters at the north and drives the two cell-bus
bands.

Port budgets count from the mean clock arrival at the block's port registers. The insertion
delay from the clock ports to those registers is therefore a balancing requirement for chip
integration (Integration notes).

Scan is full scan, with every flop swapped to ``SDFHx1``. Each chain holds one clock domain and at
most about 1,500 flops, and is stitched by location. Each tile has eight chains, brought to top
ports, and the top has two chains in each clock domain.

The tile's chain count follows from its flop count. The placed tile of branch loop3 at commit
6a0daff holds 10,326 flops, which six chains would take as 1,721 each. Eight chains take 1,291
each (the last 1,289), so the tile can gain 1,674 flops, for further register copies in the loop,
before a chain passes 1,500. The top's own 3,620 flops, placed at the same commit, fill its two
``clk_core`` chains with 784 flops each and its two ``tm_clk`` chains with 1,026 each.

Power grid and IR drop
----------------------

Bumps sit on a 50 um checkerboard, VDD where (*i* + *j*) is even and VSS where it is odd, centred
at (25 + 50\ *i*, 25 + 50\ *j*) um from the die's lower-left corner. Because each bump column
alternates nets, M9 carries a VDD strap and a VSS strap side by side under every column, and each
bump lands only on its own net's strap. M8 does the same under every row. M7 straps join them to
the tiles' M6 pins and to the top's M5 and M6 grid. Sign-off feeds each net at its own strap's
points inside each of its bumps' footprints.

The IR limits apply at 1.25 times the virus power. Static drop scales with current, so they
become limits at the virus power itself by dividing by 1.25. The drops of the two levels add, so
the limit is shared between them.

=============================================  ===========  ================
Limit                                          at 1.25 x    at virus power
=============================================  ===========  ================
per rail, inside the tile                      1.0%         0.8%
per rail, in the top                           2.0%         1.6%
clock cells, tile plus top                     2.0%         1.6%
clock cells: top, at any tile supply pin       1.25%        1.0%
clock cells: inside the tile                   0.75%        0.6%
=============================================  ===========  ================

Power workload
--------------

The power virus runs under 50,000 cycles. It sprays at full rate from every tile with the
winners changing every cycle, returns credits on all 16 lanes every cycle and toggles every
cell-bus bit. Its gate-level activity, with every net annotated, gives the power for IR drop. It
prints ``FIGURE desc_per_cycle``, the lowest tile's descriptors per cycle over its steady
window, which must be 2.0.
