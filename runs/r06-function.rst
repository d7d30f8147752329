Testbench, mutants and coverage
===============================

The testbench of ``spray_top`` drives all eight tiles and compares every stamped descriptor
with the reference model, which was written from the interface specification alone. It has
twelve runs. The sign-off command builds it with Verilator and runs it on the RTL.

=====================  =======  ==========================================================
Run                    Cycles   Main cases
=====================  =======  ==========================================================
``virus``              2,548    full rate on every tile, winners changing every cycle,
                                credits on all 16 lanes, every cell-bus bit toggling
``core_reset``         1,104    core reset in mid-traffic and for one cycle, stray TM
                                credits while the link is down, access at link-up
``tm_reset``           743      cell-bus reset busy and idle, a cell right after it
``lanes``              3,684    both lanes on one uplink, group and PSN, all configuration
                                orderings of the interface
``credits``            1,992    returns in any order, both lanes on one uplink, credit and
                                spray together, count held at the maximum and at 0
``backpressure``       3,881    both links throttled, no send without a credit
``groups``             1,583    fallback, groups 7 and 8, empty mask, kind 3
``quadrant`` (1, 2)    875      stamp, dither of tiles and quadrants, remote-load order
``load_latency``       185      exact load latency
``tie_spread``         1,250    tie shares on groups 0 to 7, 8 to 15, 0 and 1, 1 to 8
``tm_link``            1,070    TM link drop with L to O full, restart, and 33 credits
                                granted against the ceiling of 31
=====================  =======  ==========================================================

Figures of the landed RTL (commit e189e4c, from the CI run of commit 7e7d966 on a clean
checkout):

==================================  ===================  ======================
Check                               spray_tile           spray_top
==================================  ===================  ======================
bench (12 runs)                     pass                 pass
``desc_per_cycle``, virus           2.000                2.000
load latency                        4 cycles             4 cycles
line coverage                       99.2%                99.3%
branch coverage                     98.8%                98.9%
mutants caught, all / control       96.7% / 100%         96.7% / 95%
==================================  ===================  ======================

The first draw on the earlier RTL left five survivors at the tile. Three were answered with
better tests: the TM credit ceiling (the TM now grants 33 credits in ``tm_link``), the tile's own
ready in the TM link state (the TM sends stray credits while the link is down in
``core_reset``), and an inverted clock on an output register (the bench now compares the
outputs just before each rising edge with their values at the falling edge). Two survivors are
reset copies whose effect the TM link-down already covers: a core reset also takes the link down,
which holds the counts at 0 and flushes the stages in the same cycle, so no port can show them.
One of them (lane 1's select reset) remains a survivor on the landed RTL, and the top's draw
leaves the PSN reset term, which the same link-down term covers.

The top's draw also left a mutant in the hold at the count maximum of the shared path for
credit lane 1, because no credit met a spray that carried the sum past the maximum. The
``credits`` run now sends full-length sprays with one-byte credits in the same cycles while the
count is at the maximum, first on credit lane 0 and then on lane 1. The same change made by hand
in the RTL, on both shared paths, fails the ``credits`` run in every tile, but the drawn mutant
(lane 1's path of ``u_tile7`` alone) still survived that run. Why the lane-1 pass does not reach
it was not found, and the survivor is listed as open.

Not run: gate-level simulation, the four-state reset simulation and the scan shift simulation.

Survivors at 372bacf
--------------------

The sign-off mutants ran at both levels on commit 372bacf, whose bench has the ``credits``
change below. Both benches passed all twelve runs, in 7.3 s (tile) and 8.3 s (top) of simulation together.

=========================  ==========  ==========
Mutants caught             spray_tile  spray_top
=========================  ==========  ==========
all                        29 of 30    29 of 30
control                    19 of 20    18 of 20
=========================  ==========  ==========

The ``credits`` run carried the count past the maximum only with sprays on lane 0, so of the
three spray candidates of each shared credited path (``tile_credited``) only lane 0's had to
hold the sum. The run now repeats that pass with the sprays on lane 1 and on both lanes, each
with the one-byte credit on return lane 0 and then on lane 1, and takes 2,290 cycles instead of
2,130. Bit 16 of the held value was inverted by hand in one candidate of one path at a time, in
``u_tile0`` and in ``u_tile7``. The old run passed with the lane 1 and both-lane candidates
mutated, and the new run fails for all six candidates in both tiles.

The top's drawn survivor in ``tile_credited`` is none of these. The mutated netlist places it in
the candidate without a spray (count less credit) of ``u_tile7``'s second path. That difference
never exceeds the 20-bit count, so bit 20 of its sum is set only when it is negative, and then
the hold at 0 wins. Its hold at the maximum is never selected, and the mutant is equivalent. The
proof that would have replaced it did not run, because Yosys was killed for memory (exit -9) in
both mutant runs of the top while the machine was full. The second run drew the same mutants and
left the same survivors.

The other survivors are not visible at the ports:

* ``reset_copy_n[5]`` stuck at 1 (tile) and ``!reset_n`` stuck at 0 in the PSN reset (top). A
  core reset lowers the reset copies at one edge, and the egress clears its registered TM ready
  at the next, so ``tm_link_up`` falls one cycle after the copies. The mutants differ from the
  design only at that second edge, where lane 1's select registers take the descriptor in L
  instead of clearing, or the PSNs advance for the sprays in P instead of restarting. In the
  cycle after it ``tm_link_up`` is low, so the stamp clears its valid and spray registers, the
  PSNs restart, the counts take no candidate, and lane 1's mask clears because its
  ``select_spray`` opens the mask gate while ``spray_next`` is low. The stamp's gated registers
  may keep the discarded descriptor, but the output register loads only with ``stamp_valid``,
  which always follows a fresh load of them.
* ``tx_ready_delayed`` stuck at 1 (both levels). ``tm_link_up`` then follows the registered
  ``tmd_rx_ready`` alone. The two differ only when ``tmd_tx_ready`` was low in the cycle before
  with the egress out of reset, which is the 16-cycle ready hold after a reset. Issue control
  takes its own link state, so no descriptor leaves the FIFOs in the hold and L, S and P are
  empty. The counts are 0, which a credit return cannot lower, and the PSNs are 0 with their
  restart bits set. ``tm_link_up`` and the issue link state rise at the same edge when the hold
  ends.

Coverage on the same commit passes at both levels, with 99.3% of lines and 99.0% of branches at
the tile and 99.4% and 99.0% at the top. The tile's proofs of its two survivors did not finish
within their 20 s limit. Not run: gate-level simulation, and the top's equivalence proofs.

Survivors of the carry-save compare
-----------------------------------

The loop's rework (58fcb83) compares the next view with the threshold in carry-save form. The top's
draw on that RTL (sign-off mutants on 39f64c9, 29 of 30 and 18 of 20 caught) left one datapath
survivor in it: bit 1 of ``high_count & high_amount`` inverted in the partial carry of
``u_tile0.u_inflight.uplinks[39].u_candidates.lanes[0].compares[1]``, the compare of lane 0's
threshold after a spray from lane 0 alone. The inverted bit moves the compared sum by 4 KiB. It
lowers the sum when bit 1 of the count's KiB, of the spray's KiB and of the threshold are all set,
and raises it when the threshold's bit 1 is set and the other two are not both set, or when all
three are clear. A view more than 4 KiB from the threshold keeps its verdict, and the bench at
7d0d407 never changed a choice through that compare of uplink 39.

The ``credits`` run now ends with threshold edges. Each group holds one uplink at load 1 and its
neighbour (the uplink XOR 1) at load 2 with a count of 0, at a threshold of 6 KiB. On every uplink
of every tile a count is set, a spray from lane 0, from lane 1 or from both lanes lands on it, and
a zero-length pair of the same group on both lanes follows in the next cycle. The pair chooses the
uplink while its view is below 6 KiB and the neighbour otherwise, and the model checks each choice.
The bench counts a reading whenever a spray is in S with its group's pair in L, and fails unless
every tile has 192 readings behind each of the three kinds of spray.

===========  ===========  =======================  ======================  ==========
Count        Spray        View                     Bit 1 of count, spray   Chosen
===========  ===========  =======================  ======================  ==========
3,072 B      3,072 B      6 KiB                    both set, no carry      neighbour
3,584 B      2,560 B      6 KiB                    both set, low carry     neighbour
5,119 B      1,024 B      6 KiB less one byte      both clear              uplink
===========  ===========  =======================  ======================  ==========

With the survivor on alone, all twelve runs of the bench at 7d0d407 pass, and the bench at e3edc11
fails in ``credits`` at cycle 22,148, where tile 0 chooses uplink 38 for a reading that the model
sends to uplink 39. Both were run with sign-off's options on its mutated netlist. The ``credits``
run takes 22,474 cycles instead of 18,794, and ends at 18.9 us of simulated time, against the
testbench's watchdog at 25 us. With registers started at 0 rather than at random values, the old
bench's ``backpressure`` run also caught the survivor.

=========================  ==================  ==================
Mutants caught             spray_tile          spray_top
=========================  ==================  ==================
all, 39f64c9               29 of 30            29 of 30
control, 39f64c9           20 of 20            18 of 20
all, e3edc11               29 of 30            30 of 30
control, e3edc11           20 of 20            18 of 20
=========================  ==================  ==================

The tile's run at e3edc11 replaced four more mutants that its proofs showed equivalent. At the top,
Yosys had not finished the proofs after 15 minutes, so no survivor was tried. The bench at e3edc11
passes at both levels, with 21.6 s (``spray_top``) and 23.2 s (``spray_tile``) of simulation over
the twelve runs, against 20.9 s for ``spray_top`` at 7d0d407. Coverage of ``spray_top`` at
e3edc11 passes with 99.4% of lines (345 of 347) and 99.1% of branches (115 of 116), and what it
leaves is the LFSR's exit from the zero state, which no input reaches. The tile's coverage was not
run at e3edc11.

Survivors in reset and link control
-----------------------------------

The three survivors below change no output of the tile, for the reasons given. They are answered by
reasoning on the RTL of 58fcb83, not by a test, and stay survivors in the count. At e3edc11 the
top's draw holds the first two and the tile's the third.

The reset copies fall at the first edge that samples ``rst_n`` low, and the registers clear at the
next one, called the first edge of the reset here. ``tmd_tx_ready`` takes ``rst_n`` itself and
falls with the copies, and it rises when the 16-cycle hold after the reset ends. The registered
``tmd_rx_ready`` is cleared by the egress reset copy. ``tm_link_up`` is the registered
``tmd_rx_ready`` and the delayed ``tmd_tx_ready``, so it may still be high in the cycle before the
first edge of the reset, and is low from that edge until the hold ends, in the design and in the
last two mutants below.

* ``tx_ready_delayed`` stuck at 1 (``u_tile5.u_egress``, top). ``tm_link_up`` then follows the
  registered ``tmd_rx_ready`` alone and rises during the ready hold. Issue control takes its own
  link state from ``tmd_tx_ready`` itself, so no descriptor leaves the FIFOs in the hold, and L, S
  and P are empty. A configuration write needs a descriptor in L, and the PSNs and restart bits
  move only on a spray, so they keep the 0 and 1 that the reset gave them. The counts are 0 from
  the reset, and with the link up they take the count less the credit, which stays 0. The
  eligibility registers load in the hold, but the first descriptor after it is in L when both forms
  have the link up with every count at 0, and they load again from that. Issue control and
  ``tm_link_up`` rise at the same edge when the hold ends, so the first pop comes after both.
* ``!reset_n`` stuck at 0 in the PSN restart (``u_tile4.u_stamp``, top). The PSNs then restart on
  ``!tm_link_up`` alone, and differ from the design only at an edge where the stamp's reset copy is
  low and ``tm_link_up`` is high, which is the first edge of the reset. There the PSNs of the
  uplinks sprayed in P advance and clear their restart bits instead of restarting. At the next edge
  ``tm_link_up`` is low and every PSN restarts with its bit set. In between they reach no port: the
  same reset copy cleared ``stamp_valid``, so the egress raises no ``tmd_valid`` and does not load
  its data register, which loads only with ``stamp_valid``.
* ``reset_copy_n[5]`` stuck at 1 (lane 1's select, tile). Lane 1's S registers then take the
  descriptor in L at the first edge of the reset instead of clearing, with ``select_valid``,
  ``select_spray`` and the mask set. In the next cycle ``tm_link_up`` is low, so the stamp takes
  neither valid nor spray, the PSNs restart, and the counts and eligibility take nothing because
  their enable is low. At the edge after, ``select_valid`` and ``select_spray`` take ``tm_link_up``
  and clear, and the mask clears because the set ``select_spray`` opens its clock gate while
  ``spray_next`` is low. The stamp's gated registers may keep lane 1's winner and payload from that
  cycle, but they load again whenever ``select_valid`` is set, which comes one cycle ahead of every
  ``stamp_valid``, and the egress loads its data register only with ``stamp_valid``.