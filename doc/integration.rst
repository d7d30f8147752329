Integration notes
=================

These notes give what the chip top must provide or honour when it places the four packet-spray
blocks. Port behaviour is specified in Interface, and the block's structure in Packet-spray
block.

Straps and identity
-------------------

``quadrant_id[1:0]`` must be tied to a different value in each of the four blocks and must not
change while ``rst_core_n`` is high. It selects the local uplinks (16 x ``quadrant_id`` to
16 x ``quadrant_id`` + 15), the order of ``rl_load``, the LFSR seeds and the stamp. The chip top
drives ``rl_load`` with the loads of the other three quadrants' uplinks in ascending order of
uplink number.

Partners of the descriptor links
--------------------------------

=======================================================  ==========================================
Rule                                                     Reason
=======================================================  ==========================================
a partner holds its ready low for at least 16 cycles     a shorter drop can carry an old descriptor
each time it lowers it                                   or credit across the restart
the TM keeps ``tmd{t}_rx_ready`` low after a link drop   a late return lowers a count that the
until every credit return for earlier descriptors has    restart cleared, and the count then reads
reached ``ucr_*`` or been discarded                      low for good
the TM grants at least 7 credits per lane, plus one for  full rate (two descriptors a cycle) with a
each cycle of turnaround beyond the first, and at most   7-cycle credit loop
31
the ingress pipe sends only with a credit                a descriptor sent into a full FIFO is lost
=======================================================  ==========================================

Descriptors that are in a tile's pipeline when its TM link goes down are lost. The ingress
credits that they used have already been returned, so the ingress pipe sees no loss. The TM
must treat the restart flags as the start of a new PSN sequence on each uplink.

Path groups
-----------

Ties between equally loaded uplinks are spread evenly only in aligned blocks of 2\ :sup:`k`
uplinks (for example uplinks 8 to 15). A group whose uplinks do not form such a block still
spreads ties, but one uplink can take up to half of them.

Clocks and timing
-----------------

The port budgets count from the mean clock arrival at the block's port registers. The chip top
must therefore balance its own registers against the block's clock insertion delay, from
``clk_core`` and ``tm_clk`` to the port registers, at each corner. A file beside each corner's Liberty
of ``spray_top`` in the hand-off gives each clock's mean arrival at the top level's own
registers (the tiles' registers left out, each register midway between its early and late
arrival), from which the budgets count. The Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path`` give
the insertion delay to the earliest and the latest register of the block, those inside the
tiles included, without derates. Minimum input and output delays are 0, so the chip top must
also hold its own hold margin at its side of each port.

``clk_core`` and ``tm_clk`` are asynchronous. No signal of the block crosses between them, so
the chip top needs no crossing of its own at this block.

Power
-----

The block takes VDD and VSS from bumps on a 50 um checkerboard over its whole area, VDD where
(*i* + *j*) is even. The chip's bump map must match it. The specification bounds the block's
static drop at 1.25 times the power virus to 3% of the rail (1.0% in the tile, 2.0% in the top)
and to 2% at clock cells. The current layout does not meet these bounds. The open items of the
block's sign-off give the measured drop for each rail and at the clock cells. Until the drop
is within its bounds, the chip top must budget its own drop to the bumps against those
figures and not against the bounds.

Scan
----

The block has 68 scan chains. Chains 8\ *t* to 8\ *t* + 7 run through tile *t*, chains 64 and 65
hold the top's ``clk_core`` registers and chains 66 and 67 its ``tm_clk`` registers. Each chain
holds one clock domain, so chains of different domains must be shifted with their own clocks.
``scan_en`` also enables every clock gate.
