In-flight loop structure at placement
=====================================

R15 is the tile of the loop2 branch, made from main at 640acaa, through the flow's detailed
placement (``make tile-place``, ideal clocks, SS), with no clock tree or routing. All states were
placed in one build folder, one at a time, each in 20 to 25 minutes (synthesis 6, floorplan 2,
placement 10 to 17 with the repair). Worst slack per endpoint group was taken from each placed
database with ``estimate_parasitics -placement``, and single paths with ``report_checks -to``.
Main was placed again at 640acaa in a build folder of its own for its groups, and reproduced R12's
placement exactly (-997.8 ps, TNS -1,498 ns, 85,695 cells, 0.7% SLVT).

Cause
-----

Main closes the in-flight loop through two long paths. The credited path reads the count of each
credited uplink through a 64-way multiplexer (``tile_credited``), adds the spray amount less the
credit, holds the sum at 0 and at the maximum, and broadcasts the four candidates to every
uplink's count multiplexer. The search path starts at the S mask, which drives the class terms of
every load (mask AND load at most c, formed inside S), the pair compares and the winner, and ends
in the count and eligibility selects.

The first placement of the branch (b6a9e7d, below) showed three more causes. The winner was
encoded to an uplink number in S and decoded again in P, so the sequence-number update began at
each lane's six uplink registers, which select among all 64 sequence numbers and decode the
updates (-851.8 ps). The mask classes waited on the spray flag, whose link-up term reached them
through five BUFx16f (-148.7 ps). A single copy of the credit pin registers fed a 15-bit merge
sum, which the mapper built as a ripple of 13 MAJx2, and then every uplink's credit register
through six BUFx16f (-307.1 ps):

::

  Startpoint: u_inflight.credit_bytes_pin[0][0]$_DFF_P_
  Endpoint: u_inflight.credit[45][14]$_SDFFCE_PP0P_
     3    7.8  106.0  126.4  126.4 v u_inflight.credit_bytes_pin[0][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     3    2.4   22.9   38.9  643.7 v _168058_/Y (MAJx2_ASAP7_75t_L)
     7   20.4   30.3   55.8  752.5 v wire810/Y (BUFx16f_ASAP7_75t_R)
     5   17.4   26.4   60.5 1037.1 v load_slew805/Y (BUFx16f_ASAP7_75t_R)
                            -307.1   slack (VIOLATED)

The flow itself repaired no setup at placement. The note in the tile's setup said that
``repair_timing`` had not finished a pass in 20 minutes. On this OpenROAD it works through 100
passes on the worst endpoint in about a minute, mostly by swapping cells to SLVT.

Fix
---

* Credits (b6a9e7d): each uplink holds its own credit for the next cycle, 0 when it has none,
  and forms its four candidates as count plus spray amount less that credit. The three low terms
  are reduced to two by one full-adder row, so one carry chain and the hold at both ends sit in
  the loop, and no uplink reads another's count. The eligibility compares still use count plus
  spray without the credit, as the cycle rules require.
* Mask classes (b6a9e7d): the mask ANDed with the thermometer form of each uplink's load is
  registered ahead of S from the load pins, which carry in L the loads that the load register
  holds in S. From 207cde3 they no longer include the spray flag, because the mask register,
  which the flag clears, gates the winner and the fallback flag.
* Register copies (b6a9e7d, 84634d9): synthesis now sets keep on the register cells whose
  variable carries keep, since Slang puts the attribute on the wire only and the merge of equal
  cells otherwise made one register of the copies. The netlist holds eight spray amount copies
  (344 registers), eight copies of the credit pin registers (336), three eligibility copies (384)
  and the replica (128). An unpacked array of copies still merged at 207cde3, and 84634d9
  declares each copy as a packed register of its own.
* Winner (207cde3): the winner is registered one-hot in P, which reads the sequence numbers and
  restart bits through AND-OR terms and compares the two lanes' winners directly.
* Eligibility (207cde3): four registers for each lane and uplink, three for a third of the load
  classes each and the replica for the pair compares.
* Credit pins (207cde3): one copy of the pin registers and the merge for each eighth of the
  uplinks.
* Flow (ada5d52, 6e7655c): setup repair at placement on the worst endpoint, at most 100
  passes and then 1,000. From the global placement of ff1f872, 100 passes took about a minute and
  reached -428.1 ps, 300 passes -367.3 ps in under two minutes, and 1,000 passes -234.3 ps in 5.5
  minutes, each by the flow's later steps in a scratch script.

Tried and not kept:

* Gain-based buffering at placement (``repair_design -pre_placement`` ahead of the wire
  estimates, on 640acaa). In this OpenROAD ``-buffer_gain`` is deprecated and only selects that
  mode, and after ``estimate_parasitics -placement`` it stops with EST-0104. It inserted 13,840
  buffers (22.9% more area) and lost 137 ps against R12. ``set_max_fanout`` was not tried.
* 087c4b4, reverted in ff1f872: lane 1's same-cycle bypass resolved in Q with eight threshold
  copies, a mask copy for the pair compares and two winner copies in P. The threshold's
  512-load net left the eligibility compares, but the Q read then missed by 196 ps and every
  other failing group read 18 to 75 ps worse. With 100 passes of repair it read -452.9 ps and
  TNS -848.5 ns, against -428.1 ps and -769.7 ns at ff1f872.
* Repair with its last-gasp phase, 100 passes, from the same global placement: -394.6 ps and
  TNS -458 ns, with the repair taking 7.6 minutes.
* Fewer area-flow rounds in the mapper (``&nf -F 1``, not committed) on the RTL and flow of
  ff1f872: -478.8 ps with repair, 51 ps worse, with 109,338 cells and a core 5% larger.

The cycle rules are unchanged, and the reference model and testbench were not changed. The
sign-off bench passes for both levels at b6a9e7d, 207cde3, 84634d9 and 087c4b4; ff1f872 has the
RTL of 84634d9. Lint (``verilator --lint-only -Wall``) gives the same warnings as main.

Results
-------

==================================  ==============  =============  ===========  ===========  ===============  ===============
Endpoint group                      640acaa (main)  640acaa, gain  b6a9e7d      84634d9      ff1f872, repair  6e7655c, repair
==================================  ==============  =============  ===========  ===========  ===============  ===============
eligibility (``eligible``, copies)  -909 ps, 256    -1,099, 256    -712, 256    -604, 512    -428, 512        -234, 512
``u_inflight.count``                -998, 1,280     -1,124, 1,280  -676, 1,280  -522, 1,280  -410, 1,280      -231, 1,280
P winner (``u_stamp.registers``)    -771, 12        -1,135, 12     -650, 12     -319, 128    -174, 118        -20, 11
``u_stamp.psn``                     -739, 768       -757, 768      -852, 768    -449, 704    -382, 704        -230, 684
``tmd_desc``                        -496, 15        -518, 24       -516, 26     -220, 10     -168, 10         -102, 5
credits (``u_inflight.credit*``)    +58             -76, 3         -307, 743    -132, 239    -132, 239        -132, 239
spray amounts                       +79             -99, 4         -31, 12      -100, 27     -100, 27         -100, 27
S mask classes                      not present     not present    -149, 418    +70          +70              +70
S mask                              +93             passes         -66, 11      passes       passes           passes
L threshold and mask                +25             +66            +95          passes       passes           passes
``u_stamp.restart``                 +63             -93, 29        -107, 7      passes       passes           passes
S payload                           passes          -202, 15       passes       -21, 1       -21, 1           passes
Worst slack                         -997.8          -1,135.0       -851.8       -604.0       -428.1           -234.3
TNS (ns)                            -1,498.0        -1,899.6       -1,242.5     -928.6       -769.7           -413.1
Cells at placement                  85,695          91,344         101,155      103,382      103,528          103,973
SLVT cells                          575 (0.7%)      0              381 (0.4%)   407 (0.4%)   1,624 (1.6%)     2,546 (2.4%)
==================================  ==============  =============  ===========  ===========  ===============  ===============

Each entry gives the worst slack in ps and the number of failing endpoints, and "passes" means
more than 100 ps of slack. The eligibility row joins the view copies and the replica (in main
``eligible`` and ``eligible_replica``). The P winner row is the uplink number in main and b6a9e7d,
and the one-hot winner after. The credit row is the per-uplink credits, and in main the hit and
byte registers. The 640acaa gain column has gain-based buffering, and setup repair ran only in the
columns marked repair, for 100 passes at ff1f872 and 1,000 at 6e7655c, which is the branch's final
state. The ff1f872 column was first placed as the RTL of 84634d9 with the flow of ada5d52, and
placed again at ff1f872 with the same figures. The 84634d9 column was placed from the same global
placement by the flow's later steps, less the repair, in a scratch script. All four branch columns
from 84634d9 on have the same RTL.

The worst path at ff1f872 and at 6e7655c is no longer the search. It runs from lane 1's bypass
flag in L through eight buffers to the threshold multiplexer, then through five BUFx16f of its
512-load net to the eligibility compares, where the mapper built the 10-bit compare as a chain of
MAJ and AO gates. At 6e7655c:

::

  Startpoint: u_lookup.lanes[1].bypass_data$_DFF_P_
  Endpoint: u_inflight.uplinks[60].views[0].view[1]$_DFF_P_
     2    1.6   41.2   81.9   81.9 ^ u_lookup.lanes[1].bypass_data$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     6    6.5   27.4   27.8  289.9 ^ load_slew2500/Y (BUFx3_ASAP7_75t_SL)
     4   17.2   52.2   32.4  322.7 ^ _163540_/Y (AND2x4_ASAP7_75t_SL)
     9   21.4   24.2   31.5  657.2 v wire1112/Y (BUFx16f_ASAP7_75t_SL)
     4   11.1   52.5   41.6  997.9 v _171726_/Y (AO21x2_ASAP7_75t_SL)
                            -234.3   slack (VIOLATED)

At ff1f872 the loop through the search followed within 18 ps. From a mask register it passes three
wire buffers, the pair compares, the group decisions, the winner AND (an AND5x1 with 20.7 fF, 140
ps) and the count select, 20 cells in all:

::

  Startpoint: lanes[1].u_select.mask[39]$_SDFF_PN0_
  Endpoint: u_inflight.count[8][24]$_DFF_P_
     9    9.1   34.0   41.4  215.1 ^ wire3384/Y (BUFx4f_ASAP7_75t_L)
     5   20.7  271.0  140.2  819.9 ^ _146283_/Y (AND5x1_ASAP7_75t_L)
    13   12.9  117.3   72.5 1088.8 v _146974_/Y (AOI21x1_ASAP7_75t_L)
                            -410.0   slack (VIOLATED)

Mutants (sign-off ``mutants`` on ff1f872): 27 of 30 caught (90%) and 19 of 20 in control logic
(95%), with two more in each draw proved equivalent. The survivors are:

* ``high[1]`` stuck at 0 in the high-bit increment of uplink 28's candidates, which needs a count
  of 2\ :sup:`15` or more on that uplink when a low sum carries.
* bit 3 of ``count & ~credit`` stuck at 1 in the carry row of uplink 17's candidate for both
  lanes, which needs a spray from both lanes and a credit on that uplink in one cycle.
* ``reset_copy_n[5]`` stuck at 1 and ``u_egress.tx_ready_delayed`` stuck at 1, as in R09.

The testbench was not changed in R15, so no test was added for them.

Cost
----

The branch has 27% more cells than main after synthesis (97,307 against 76,596), 21% more at
placement (103,973 against 85,695 at 6e7655c) and 23% more cell area (14,169 against 11,481 um2).
The floorplan sizes the core from the scan netlist, so the core grows from 21,452 to 28,297 um2
(32%), which the top's floorplan was not drawn for. Most of it is registers (10,326 against
6,764): the mask classes (1,920), the per-uplink credits (960), the eligibility copies (256 more)
and the copies of the spray amounts and credit pins. The mask classes were not placed without the
rest, so their own gain is not known.

Not checked
-----------

The tile misses by 234 ps at placement at 6e7655c, far from the 42 ps aimed for, and the loop
through the search (-231 ps) and the P sequence numbers (-230 ps) follow within 4 ps of the
threshold path. Copies of the bypass flag and of both thresholds in L for each eighth of the
uplinks, with a multiplexer each, would take the two buffer chains off the threshold path without
lengthening Q, and were not tried. Placement repeats exactly for one netlist, but any change of
the netlist places it anew: the groups that 087c4b4 did not touch (the credits and the spray
amounts) moved by 18 to 29 ps against 84634d9, so a single placement cannot resolve smaller gains.
No clock tree, routing or sign-off slack was run, nor coverage, gate-level simulation or the
``spray_top`` placement, whose floorplan does not fit the larger tile. ``set_max_fanout`` was not
tried, and setup repair was not tried on more than the worst endpoint. The paths outside the loop
(``tmd_desc``, the P sequence numbers, the merge sum of the credit pins and the spray amount sum)
still miss.

Scan chains
-----------

The branch's tile has 10,326 flops, which the six chains of the tile take as 1,721 each, against
at most 1,500 a chain. The floorplan and scan check of the continuous-integration run on main
at 868fdb5 failed on it (``scan_chains``), so main reverted the merge. Seven chains per tile
need a seventh pair of scan ports on the tile and seven more at the top, with the top's
constraints, pins and chain checks.
