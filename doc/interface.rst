Interface
=========

This document gives what is seen at the ports of ``spray_top`` and of ``spray_tile``, and the
configuration registers that in-band packets reach. It is the reference for the testbench and
the reference model. Cycle numbers count ``clk_core`` cycles unless a cell-bus rule says
``tm_clk``. A signal "in cycle *c*" is the value at the port during that cycle, sampled by the
rising edge that ends it. A register "in cycle *c*" holds its value during that cycle.

Descriptor formats
------------------

An ingress descriptor is 96 bits. Lane *k* of tile *t* carries it on
``ing{t}_desc[96k+95:96k]`` with ``ing{t}_valid[k]``.

========  ==========  ========================================================================
Bits      Field       Meaning
========  ==========  ========================================================================
1:0       kind        0 data, 1 configuration write, 2 configuration read, 3 reserved
6:2       group       path group
20:7      length      packet length in bytes (0 to 16,383)
84:21     mask        configuration write data: uplink mask of the group (else opaque)
94:85     threshold   configuration write data: threshold of the group in KiB (else opaque)
95        opaque      carried unchanged
========  ==========  ========================================================================

Bits 95:21 of a data descriptor are opaque and are carried unchanged.

A stamped descriptor is 128 bits. Lane *k* of tile *t* carries it on
``tmd{t}_desc[128k+127:128k]`` with ``tmd{t}_valid[k]``.

========  ============  ======================================================================
Bits      Field         Meaning
========  ============  ======================================================================
95:0      payload       the ingress descriptor, except a configuration read (see below)
101:96    uplink        chosen uplink, 0 to 63
113:102   psn           path sequence number of the uplink
116:114   tile_id       tile number, 0 to 7
118:117   quadrant_id   value of the ``quadrant_id`` strap; descriptors that leave before a reset
                        reaches the tile carry the value from before a change
119       restart       first descriptor to this uplink since its sequence numbers restarted
120       fallback      no uplink of the group was eligible, so the mask alone was used
121       unroutable    the descriptor was not sprayed and changed no state
122       config        the descriptor was a configuration write or read
127:123   reserved      0
========  ============  ======================================================================

A data descriptor is unroutable when its group is ``NUM_GROUPS`` or more, or when the
group's mask is 0. A kind of 3 is always unroutable, with ``config`` 0. An unroutable or configuration
descriptor has uplink 0, PSN 0, restart 0 and fallback 0. A configuration descriptor whose group
is ``NUM_GROUPS`` or more writes nothing, reads 0, and has both ``config`` and ``unroutable``
set. Every accepted ingress descriptor produces exactly one stamped descriptor on the same lane
of the same tile, unless the TM link goes down while it is in the pipeline.

Configuration registers
-----------------------

Each tile holds ``NUM_GROUPS`` path groups (``spray_pkg::NUM_GROUPS``). They
are reached only by in-band configuration descriptors, and every tile has its own copy.

==========================  =====  =====  ========================================================
Register                    Bits   Reset  Meaning
==========================  =====  =====  ========================================================
``GROUP_MASK[g]``           64     0      bit *u* set: uplink *u* belongs to group *g*
``GROUP_THRESHOLD[g]``      10     0      an uplink is eligible while its count in KiB
                                          (count bits 19:10) is below this value
==========================  =====  =====  ========================================================

A configuration write sets both registers of its group from bits 84:21 and 94:85. Its stamped
descriptor echoes the ingress descriptor. A configuration read returns the group's mask in
bits 84:21 and threshold in bits 94:85 of its payload, the other payload bits as received.

A descriptor reads the configuration in its L cycle, and a write takes effect at the end of its
L cycle. The lanes meet on one group as follows.

=================================================  ===========================================
Case, both in the same L cycle                      Outcome
=================================================  ===========================================
lane 0 writes group *g*, lane 1 reads or sprays     lane 1 sees lane 0's new value
in *g*
lane 1 writes *g*, lane 0 reads or sprays in *g*    lane 0 sees the old value
both lanes write *g*                                lane 1's value stands, and lane 1's read
                                                    of later cycles returns it
a write in cycle *c*                                seen by both lanes from cycle *c* + 1
=================================================  ===========================================

Uplinks and loads
-----------------

The switch has 64 uplinks. Local egress port *p* (0 to 15) of the quadrant is uplink
16 x ``quadrant_id`` + *p*. The 48 remote loads on ``rl_load`` hold the other uplinks in
ascending order of uplink number: ``rl_load[4i+3:4i]`` is the *i*-th uplink, counting from 0,
that is not local.

The load of a local port is a 4-bit log-scale value of its occupancy and credit, each 16 bits
on ``egs_occupancy[16p+15:16p]`` and ``egs_credit[16p+15:16p]``. With ``msb(x)`` the index of
the highest set bit of *x*, plus one, and 0 for *x* = 0:

* occupancy class = min(15, msb(occupancy))
* credit class = 15 - min(15, msb(credit))
* load = max(occupancy class, credit class)

A port with no credit therefore has load 15, and an empty port with at least 16,384 bytes of
credit has load 0.

The loads of all 64 uplinks are broadcast to every tile, uplink *u* on ``bc_load[4u+3:4u]``.
The load registers have no reset, so the loads are defined from the fourth cycle in which
``egs_*`` and ``rl_load`` have been driven. A descriptor in stage S in cycle *t*
uses the loads computed from ``egs_*`` and ``rl_load`` in cycle *t* - 4, the same for every
tile. The egress state reaches the tiles' load registers in 4 cycles.

Uplink selection
----------------

Each data descriptor that is routable is sprayed in stage S. Uplink *u* is eligible when bit *u*
of the group's mask is set and bits 19:10 of its count view (see In-flight counts) are below the
group's threshold. Among
the eligible uplinks, those with the lowest load are candidates. When no uplink is eligible,
the candidates are the mask's uplinks with the lowest load, and the descriptor is flagged
``fallback``. Among the candidates, the uplink with the lowest value of (*u* XOR *r*) wins,
where *r* is the lane's 6-bit dither value in that cycle.

Ties are spread as follows, over the 64 values of *r*. In a tied set of 2\ :sup:`k` uplinks
that starts at a multiple of 2\ :sup:`k`, each uplink wins exactly 64 / 2\ :sup:`k` values. In
any tied set of two or more uplinks, every uplink wins at least one value and none wins more
than 32. Path groups that are not aligned blocks therefore spread ties unevenly (uplinks 1 to
8 give uplink 8 half of the ties), and should be avoided where even spreading matters.

Both lanes select from the same state. Lane 0 uses *r* = LFSR bits 5:0 and lane 1 uses bits
13:8, from the tile's LFSR in the S cycle.

The LFSR is 16 bits. Each cycle it shifts right, and when the bit shifted out is 1 the new value
is XORed with 0xB400. The LFSR is loaded with its seed in every cycle that the tile is in
reset, so it holds the seed in the first cycle after reset, and it advances at the end of that
cycle and of every later one. If it ever holds 0, it loads its seed in the next cycle. The seed is chosen by
*n* = 8 x ``quadrant_id`` + ``tile_id``: seed *n* is the state reached from 0x0001 after
2,048 x *n* steps (seed 0 is 0x0001). No two tiles of the switch move together.

In-flight counts
----------------

Each tile holds a 20-bit in-flight byte count for each uplink. In every cycle

  count(*t* + 1) = min(2\ :sup:`20` - 1, max(0, count(*t*) + sprays(*t*) - credits(*t*)))

where sprays(*t*) is the sum of the lengths of the data descriptors in S in cycle *t* that chose
the uplink (both lanes' when both chose it) and credits(*t*) is the sum of the bytes of the credit
returns for the uplink that reach the counts in cycle *t*. A credit return presented on ``ucr_*``
in cycle *c* reaches the counts in cycle *c* + 3.

A descriptor in S in cycle *t* + 1 judges eligibility (see Uplink selection) on

  view(*t* + 1) = min(2\ :sup:`20` - 1, count(*t*) + sprays(*t*))

which is the count before the credits of cycle *t*. A tile's own sprays in S in cycle *t* are
therefore seen by descriptors in S in cycle *t* + 1, and a credit return presented on ``ucr_*``
in cycle *c* by descriptors in S from cycle *c* + 5. The eligibility of the next cycle is formed
from the candidate counts while the search runs, so that the search and the count update close in
one cycle, and the credits of a cycle reach it one cycle later.

Counts are cleared by a core reset and held at 0 while the TM link is down. Credit returns
that reach the counts while the TM link is down or the tile is in reset are ignored.

Sequence numbers
----------------

Each tile holds a 12-bit path sequence number (PSN) for each uplink, and a restart bit. In stage
P, a sprayed descriptor takes its uplink's PSN, which then advances by one, modulo 4,096. When
both lanes chose the same uplink, lane 0 takes *n* and lane 1 takes *n* + 1, and the PSN
advances by two. The restart bit is set by a core reset and while the TM link is down. The first
descriptor to an uplink after that carries ``restart``, which clears the bit. When both lanes
chose the uplink in that cycle, only lane 0 carries it. PSNs are 0 after a restart.

Descriptor links
----------------

Both descriptor links of a tile are credit links with a ready signal from each end.

=====================  ==========  ===================================================
Link                   Sender      Receiver
=====================  ==========  ===================================================
ingress, per tile      ingress     tile: ``ing_rx_ready`` out, ``ing_tx_ready`` in,
                       pipe        ``ing_credit[1:0]`` out
TM, per tile           tile        TM: ``tmd_tx_ready`` out, ``tmd_rx_ready`` in,
                                   ``tmd_credit[1:0]`` in
=====================  ==========  ===================================================

A link is up in cycle *c* when both ready signals are high in cycle *c*. While it is down, the
sender clears its credit counts and sends nothing, the receiver ignores valid and grants
nothing, and credits that arrive are ignored. A credit is a one-cycle pulse on the lane's credit
bit. When a link comes up, the receiver grants one credit for each free entry, one a cycle per
lane, and further credits as entries drain. The sender may send on a lane in a cycle when its
credit count for the lane is above 0, and a send takes one credit.

The tile registers each partner's ready, so it acts on the link state of the cycle before. When
the TM link goes down in cycle *c*, the descriptors in L, S, P and the output register in cycle
*c* + 1 are discarded, and the output register may still show valid in cycles *c* and *c* + 1,
which the TM ignores because its side is already down. A configuration write takes effect when
the TM link was up in the cycle before its L cycle. An ingress credit pulse in cycles *c* and
*c* + 1, when the partner lowers its ready in cycle *c*, is ignored by the partner.

The tile's ready outputs are low while its logic is in reset and for the first 16 cycles after,
and high from the 17th, so that a partner always sees a link down of at least 16 cycles. A
partner must hold its own ready low for at least 16 cycles each time it lowers it, for the same
reason. A shorter drop could leave a descriptor sent on an old credit, and a credit too many,
across the restart.

Ingress link
~~~~~~~~~~~~

A descriptor presented in cycle *c* is accepted when the link is up in cycle *c*. It is written
into the lane's 8-entry FIFO in cycle *c* + 1 and can leave it from cycle *c* + 2. When the link
is first up in cycle *c*, ``ing_credit[k]`` pulses from cycle *c* + 2, once a cycle, until each
entry of lane *k* that was free has been granted; an entry freed meanwhile adds one to the credits
still owed. When none is owed, the pulse comes in the cycle after an entry is freed. Entries that
hold descriptors when the link goes down are kept and processed, and their credits are granted
at the next link-up once they drain. A descriptor sent without a credit into a full FIFO is lost.

TM link
~~~~~~~

The tile counts TM credits per lane, at most 31, and ignores credits beyond that. A ``tmd_credit[k]`` pulse in cycle *c* adds one
credit from cycle *c* + 2. A descriptor leaves the FIFO in the first cycle *q*, from two cycles after it was presented, in
which the TM link was up in cycle *q* - 1 and the lane's credit count is above 0, and it takes one credit. It is in L in *q* + 1, S in
*q* + 2, P in *q* + 3, and on ``tmd_valid[k]``/``tmd_desc`` in *q* + 4. The stages after the
FIFO never stall. A lane's descriptors leave in the order they arrived. The lanes are
independent.

The minimum pin-to-pin latency is 6 cycles: a descriptor presented in cycle *c* appears on the TM
link in cycle *c* + 6. A credit is reused 7 cycles after the pop that took it at the earliest, when
the TM returns it in the cycle after the descriptor. With that turnaround a lane needs 7 credits
for one descriptor a cycle, and one more for each further cycle of TM turnaround. The testbench's
TM grants exactly 7 with that turnaround.

When the TM link goes down (the TM lowers ``tmd_rx_ready``, or the tile resets), the
descriptors in L, S, P and the output register are discarded and do not appear on the link. A
configuration write among them has taken effect if it was in L while the link was up. The
in-flight counts are held at 0 and the PSNs restart with their restart bits set. Descriptors
in the FIFO are kept and leave once the link is up again and credits arrive.

The TM must keep ``tmd_rx_ready`` low after the link goes down until every credit return for
descriptors sent before has reached ``ucr_*`` or been discarded. Otherwise a late credit return
lowers a count that the restart already cleared, and the count reads low for good.

Uplink credit returns
---------------------

``spray_top`` takes 16 credit-return lanes. Lane *i* is ``ucr_valid[i]``,
``ucr_uplink[6i+5:6i]`` and ``ucr_bytes[14i+13:14i]``. Lanes 2\ *t* and 2\ *t* + 1 go to tile
*t* only, as its ``cr_*`` lanes 0 and 1, and the two may name the same uplink. The returns may
come in any order relative to the sprays. The top registers them once, so a return in cycle *c*
is on the tile's ``cr_*`` pins in cycle *c* + 1. On the tile, ``cr_uplink[6k+5:6k]`` and
``cr_bytes[14k+13:14k]`` belong to ``cr_valid[k]``.

Resets
------

``rst_core_n`` and ``tm_rst_n`` are asynchronous, active low, and each passes a two-register
synchronizer in its own clock. A tile is in reset in cycle *t* when ``rst_core_n`` was low in
cycle *t* - 4. The top's core logic is in reset in cycle *t* when ``rst_core_n`` was low in
cycle *t* - 2. A reset as short as one cycle is a full reset. The cycle rules assume that a reset
changes in step with its clock and is low across at least one rising edge. An edge that is
truly asynchronous adds up to one cycle of uncertainty.

A core reset clears the FIFOs, the pipeline, the counts, PSNs, credit counts, configuration
registers and LFSRs of every tile, and restarts both links of every tile. Cell-bus traffic
continues. While a tile is in reset it accepts no descriptor, grants no credit and ignores credit
returns. The top ignores ``ucr_valid`` while its core logic is in reset.

``tm_rst_n`` clears only the two cell-bus valid bits. The cell-bus stages are in reset in
``tm_clk`` cycle *t* when ``tm_rst_n`` was low in cycle *t* - 2, and during it
``cb_in_valid`` is ignored and ``cb_out_valid`` is low from the next cycle. Core traffic
continues.

Cell bus
--------

``cb_in_valid`` and ``cb_in_data`` in ``tm_clk`` cycle *c* appear on ``cb_out_valid`` and
``cb_out_data`` in cycle *c* + 2. ``cb_out_data`` holds the last valid cell's data while
``cb_out_valid`` is low. Data is captured only with valid, so idle cycles cost no data power. A
cell dropped by a cell-bus reset never appears on ``cb_out_data``.

Ports of spray_top
------------------

=====================================  =====  =========  ==========================================
Port                                   Dir    Clock      Function
=====================================  =====  =========  ==========================================
``clk_core``                           in                core clock, 1.19 GHz
``tm_clk``                             in                cell-bus clock, 1.1 GHz, asynchronous
``rst_core_n``                         in     async      core reset, active low
``tm_rst_n``                           in     async      cell-bus reset, active low
``quadrant_id[1:0]``                   in     static     quadrant strap, changed only in reset
``ing{t}_valid[1:0]``                  in     clk_core   ingress descriptor valid, per lane
``ing{t}_desc[191:0]``                 in     clk_core   ingress descriptors
``ing{t}_credit[1:0]``                 out    clk_core   ingress credits
``ing{t}_rx_ready``                    out    clk_core   ingress link ready, receiver
``ing{t}_tx_ready``                    in     clk_core   ingress link ready, sender
``tmd{t}_valid[1:0]``                  out    clk_core   stamped descriptor valid, per lane
``tmd{t}_desc[255:0]``                 out    clk_core   stamped descriptors
``tmd{t}_credit[1:0]``                 in     clk_core   TM credits
``tmd{t}_tx_ready``                    out    clk_core   TM link ready, sender
``tmd{t}_rx_ready``                    in     clk_core   TM link ready, receiver
``egs_occupancy[255:0]``               in     clk_core   egress occupancy, 16 bits a port
``egs_credit[255:0]``                  in     clk_core   egress credit, 16 bits a port
``rl_load[191:0]``                     in     clk_core   48 remote loads
``ucr_valid[15:0]``                    in     clk_core   uplink credit return valid
``ucr_uplink[95:0]``                   in     clk_core   uplink of each return
``ucr_bytes[223:0]``                   in     clk_core   bytes of each return
``cb_in_valid``                        in     tm_clk     cell valid in
``cb_in_data[1023:0]``                 in     tm_clk     cell data in
``cb_out_valid``                       out    tm_clk     cell valid out
``cb_out_data[1023:0]``                out    tm_clk     cell data out
``scan_en``                            in     both       scan shift enable, 0 in function
``scan_in[67:0]``                      in     both       scan chain inputs
``scan_out[67:0]``                     out    both       scan chain outputs
=====================================  =====  =========  ==========================================

Tile *t* is 0 to 7. Scan chains 8\ *t* to 8\ *t* + 7 pass through tile *t*, chains 64 and 65
hold the top's ``clk_core`` registers and chains 66 and 67 its ``tm_clk`` registers.

Ports of spray_tile
-------------------

=====================================  =====  ==========================================
Pin                                    Dir    Function
=====================================  =====  ==========================================
``clk_core``                           in     core clock
``rst_n``                              in     synchronous core reset, active low
``quadrant_id[1:0]``                   in     quadrant strap
``tile_id[2:0]``                       in     tile number strap
``ing_valid[1:0]``                     in     ingress descriptor valid
``ing_desc[191:0]``                    in     ingress descriptors
``ing_credit[1:0]``                    out    ingress credits
``ing_rx_ready``                       out    ingress link ready, receiver
``ing_tx_ready``                       in     ingress link ready, sender
``tmd_valid[1:0]``                     out    stamped descriptor valid
``tmd_desc[255:0]``                    out    stamped descriptors
``tmd_credit[1:0]``                    in     TM credits
``tmd_tx_ready``                       out    TM link ready, sender
``tmd_rx_ready``                       in     TM link ready, receiver
``bc_load[255:0]``                     in     loads of uplinks 0 to 63, 4 bits each
``cr_valid[1:0]``                      in     credit returns, two lanes
``cr_uplink[11:0]``                    in     uplink of each return
``cr_bytes[27:0]``                     in     bytes of each return
``scan_en``                            in     scan shift enable
``scan_in[7:0]``                       in     scan chain inputs
``scan_out[7:0]``                      out    scan chain outputs
=====================================  =====  ==========================================

Every tile input is registered at the pin and every output is driven by a register. The ready
outputs, ``tmd_valid`` and ``ing_credit`` also take ``rst_n`` directly, so they are low from the
first cycle in which the tile is in reset. The tile
is in reset in the cycle after ``rst_n`` is low. The load on ``bc_load`` in cycle *t* is used by
descriptors in S in cycle *t* + 1. A credit return on ``cr_*`` in cycle *t* reaches the counts in
cycle *t* + 2.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, as the sign-off
timing does. The insertion delay of ``clk_core`` and ``tm_clk`` from their ports to those
registers is handed to chip integration as a balancing requirement (see the integration notes),
so that a chip top that times the ports from its own clock reference adds it. All minimum
delays are 0.

===========================================  ========  ==========  ==========================
Ports                                        Mode      spray_top   spray_tile
===========================================  ========  ==========  ==========================
``ing*_desc``, ``ing*_valid``                func      in 380 ps   in 420 ps
``ing*_tx_ready``                            func      in 420 ps   in 460 ps
``ing*_credit``, ``ing*_rx_ready``           func      out 420 ps  out 460 ps
``tmd*_desc``, ``tmd*_valid``                func      out 420 ps  out 460 ps
``tmd*_tx_ready``                            func      out 420 ps  out 460 ps
``tmd*_credit``, ``tmd*_rx_ready``           func      in 420 ps   in 460 ps
``egs_*``, ``rl_load``, ``quadrant_id``      func      in 460 ps   (no tile pin)
``ucr_*``                                    func      in 420 ps   (no tile pin)
``bc_load``, ``cr_*``, ``tile_id``,          func      (none)      in 480 ps
``quadrant_id``
``rst_n``                                    func      (none)      in 300 ps
``scan_in``                                  func      in 460 ps   in 500 ps
``scan_out``                                 func      out 200 ps  out 480 ps
``cb_*``                                     func      in and out  (no tile pin)
                                                       360 ps
every port                                   shift     2.0 ns      2.0 ns
===========================================  ========  ==========  ==========================

The tile's descriptor-edge budgets leave 40 ps of the period for the top's port buffer and
wire. For ``bc_load`` and ``cr_*`` the top may use up to 480 ps from its registers to the tile
pins, and for ``rst_n`` 300 ps, because the reset fans out to every register of the tile. The
scan ports carry no function in ``func`` and are bounded only so that every port has a budget.
The tile's scan inputs take 500 ps, which leaves room for hold buffers ahead of the chains'
first flops, and the top cuts its tile chains for setup in ``func``.
The top's scan outputs take 200 ps, because the top's own ``clk_core`` registers lie in the north
band and beside the tile rows, and a chain of them ends at least 187 um from the south edge.
