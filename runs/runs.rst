Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Timing is
at SS (0.63 V, 100 C) with 5% derate, 25 ps setup uncertainty and ideal clocks, unless a row
says otherwise. A dash marks a figure that the stage does not give. Records of the deciding runs
follow the table.

===  ==========  ===========  ================  ========  ========  ====  ========  ========  ==========  ======
Run  Level       Commit       Stage reached     WNS (ps)  TNS (ns)  Hold  Overflow  DRC       Area (um2)  Cells
===  ==========  ===========  ================  ========  ========  ====  ========  ========  ==========  ======
R01  spray_tile  9fd057c      synthesis         -         -         -     -         -         8,221       64,994
R02  spray_top   9fd057c      synthesis         -         -         -     -         -         1,361       8,396
R03  spray_tile  first RTL    global place and  -945      -1,481    -     -         -         12,763      76,716
                 (16 groups)  repair_design
R04  spray_tile  9fd057c      detailed place    -1,830    -2,687    -     -         -         9,981       72,989
R05  spray_tile  scratch      global place and  -745      -         -     -         -         -           about
                 rework       repair_timing                                                               85,000
R06  spray_tile  e189e4c      synthesis         -         -         -     -         -         9,250       75,089
R07  spray_tile  c92e00f      detailed place    -995      -1,679    -     -         -         11,144      83,754
R08  spray_top   see below    detailed place    -815      -149      -     -         -         4,445       22,731
R09  spray_tile  07f8752      detailed place    -840      -1,191    -     -         -         -           144,975
                 (branch)
R10  spray_tile  3b26297      detailed place    -998      -         -     -         -         -           85,695
R11  spray_top   6dd0553      detailed place    -296      -60.7     -     -         -         5,706       35,480
R11  spray_top   6dd0553      clock tree        -290      -130.9    -20   -         -         6,330       41,861
R12  spray_tile  c097f67      detailed place    -998      -1,498    -     -         -         11,481      85,695
R12  spray_tile  c097f67      clock tree        -828      -1,497    -33   -         -         12,038      90,063
R12  spray_tile  c097f67      global route,     -783      -1,489    -31   0         -         12,104      90,621
                              repaired
R12  spray_tile  ebe895a      detailed route,   -838      -1,566    -47   -         0         12,104      90,621
                              sign-off SS
R13  spray_top   3223ad7      clock tree        -290      -130.9    -20   -         -         6,330       41,861
R14  spray_tile  07f9625      clock tree        -874      -1,545    -     -         -         12,094      -
                 (density
                 0.56)
R15  spray_tile  640acaa      detailed place    -1,135    -1,900    -     -         -         12,419      91,344
                 (gain
                 buffering)
R15  spray_tile  b6a9e7d      detailed place    -852      -1,242    -     -         -         13,685      101,155
R15  spray_tile  84634d9      detailed place    -604      -929      -     -         -         14,110      103,382
R15  spray_tile  ff1f872      detailed place,   -428      -770      -     -         -         14,123      103,528
                              setup repair
R15  spray_tile  087c4b4      detailed place,   -453      -848      -     -         -         14,001      102,892
                              setup repair
R15  spray_tile  6e7655c      detailed place,   -234      -413      -     -         -         14,169      103,973
                              setup repair
R16  spray_tile  d54088c      routed, repair    -838      -1,566    -29   -         -         -           91,140
                              (stopped)
R17  spray_top   13a2d2c      detailed place    0         0         -     485,816   -         4,394       26,212
R17  spray_top   1bc4976      detailed place    -114      -0.1      -     0         -         4,406       26,223
R17  spray_top   8b1ade9      clock tree        -159      -2.3      -2    -         -         5,781       43,301
R18  spray_top   f8d9afd      routed, sign-off  -154      -34.8     -46   0         34        5,790       43,371
R19  spray_tile  e7c3ad3      detailed place,   -245      -293      -     -         -         -           118,135
                              setup repair
R19  spray_tile  58fcb83      detailed place,   -155      -222      -     -         -         15,528      118,724
                              setup repair
R20  spray_tile  fe50f5c      detailed place,   -237      -386      -     -         -         -           104,340
                              setup repair
R20  spray_top   3d5973a      detailed place    -85       -2.4      -     -         -         -           28,852
R20  spray_tile  6b415ca      detailed place,   -193      -278      -     -         -         15,623      118,761
                              setup repair
R21  spray_tile  a5ad1aa      detailed place,   -181      -250      -     -         -         -           118,074
                              setup repair
R22  spray_top   a51de8c      detailed place    -2.2      -0.003    -     -         -         4,830       27,971
R23  spray_top   29f165e      detailed place    +0.7      0         -     -         -         -           27,489
R23  spray_top   7c06fb6      clock tree        -100      -23.2     -50   -         -         6,309       47,625
R24  spray_top   7d0d407      sign-off drc      -         -         -     -         283,582   -           -
R25  spray_tile  c5c324b      clock tree,       -243      -369      -32   -         -         16,333      125,264
                              hold rounds
R25  spray_tile  f9176da      global route,     -269      -403      -63   0         -         16,644      129,325
                              repaired
R25  spray_tile  f9176da      detailed route,   -10.4     -0.5      -     -         0         16,644      129,325
                              extracted
R25  spray_tile  19e9617      sign-off slack    -257      -382      -24   -         -         -           -
R26  spray_top   3240354      clock tree        -49       -2.7      -21   -         -         6,678       43,807
R26  spray_top   eaf6055      detailed place    +24.9     0         -     -         -         5,504       26,434
R26  spray_top   eaf6055      clock tree        +0.2      0         -26   -         -         7,032       45,861
R26  spray_top   ff8b0de      global route,     -18.2     -2.3      -88   0         -         7,088       46,234
                              repaired
R27  spray_tile  ae00193      detailed place,   -111      -133      -     -         -         -           -
                 (scratch)    repair of every
                              endpoint
R28  spray_tile  aed5843      detailed place,   -108.5    -128      -     -         -         15,534      118,131
                              repair of every
                              endpoint
R28  spray_tile  aed5843      clock tree,       -182.2    -238      -32   -         -         16,363      125,488
                              hold rounds
R28  spray_tile  aed5843      global route,     -210.6    -293      -27   0         -         16,396      125,770
                              repaired
R28  spray_tile  mask on      detailed place,   -84.7     -78       -     -         -         15,600      118,221
                 free clock   repair of every
                              endpoint
R28  spray_tile  mask on      clock tree,       -133.9    -138      -25   -         -         16,195      123,377
                 free clock   hold rounds
R28  spray_tile  mask on      global route,     -235.9    -186      -25   0         -         16,243      123,728
                 free clock   repaired
R28  spray_tile  bdd9b64      detailed place,   -75.0     -67       -     -         -         15,607      118,233
                              repair of every
                              endpoint
R28  spray_tile  bdd9b64      clock tree,       -120.2    -126      -40   -         -         16,198      123,393
                              hold rounds
R28  spray_tile  bdd9b64      global route,     -152.0    -170      -41   0         -         -           -
                              before repair
R28  spray_tile  bdd9b64      global route,     -151.1    -168      -41   0         -         16,241      123,699
                              repaired
R29  spray_tile  LVT flops    detailed place,   -69.2     -54       -     -         -         15,572      118,137
                 (A)          repair of every
                              endpoint
R29  spray_tile  LVT flops,   detailed place,   -69.5     -1.3      -     -         -         15,617      118,328
                 timing-      repair of every
                 driven (B)   endpoint
R29  spray_tile  b131c18      detailed place,   -1.9      -0.012    -     -         -         15,610      118,264
                 (D)          repair of every
                              endpoint
R29  spray_tile  940c5cf (D)  clock tree,       -55.2     -22       -27   -         -         16,313      124,890
                              hold rounds
R29  spray_tile  940c5cf (D)  global route,     -74.9     -58       -29   0         -         -           -
                              before repair
R29  spray_tile  940c5cf (D)  global route,     -74.7     -63       -29   0         -         16,346      125,103
                              repaired
R29  spray_tile  940c5cf (D)  detailed route,   -90.9     -39       -23   -         0         16,346      125,103
                              sign-off SS
R30  spray_tile  95335f0 (A)  detailed place,   -0.2      -0.0002   -     -         -         15,684      118,899
                              repair of every
                              endpoint
R30  spray_tile  95335f0 (A)  clock tree,       -46.4     -9.5      +2    -         -         16,405      125,678
                              useful skew,
                              hold rounds
R30  spray_tile  95335f0 (A)  global route,     -87.1     -42       -0.1  0         -         16,432      125,911
                              repaired
R30  spray_tile  b96fe5f (C)  global route,     -67.8     -22       0     0         -         16,427      125,836
                              setup repair
R30  spray_tile  b96fe5f (C)  detailed route,   -100.9    -7.6      -3.4  -         0         16,427      125,836
                              sign-off SS
R31  spray_top   782d74e      detailed place    +24.0     0         -     -         -         5,491       26,286
R31  spray_top   782d74e      clock tree        +3.7      0         -27   -         -         6,911       44,507
R31  spray_top   782d74e      global route,     -0.5      -0.002    -101  0         -         6,971       44,893
                              repaired
R32  spray_top   effff7b      detailed place    +24.0     0         -     -         -         5,501       26,315
R32  spray_top   effff7b      clock tree        +12.0     0         -8    -         -         6,862       43,750
R32  spray_top   effff7b      global route,     -13.9     -0.026    -36   0         -         6,922       44,133
                              repaired
R32  spray_top   effff7b      detailed route,   -5.4      -0.015    -135  -         0         6,922       44,133
                              sign-off SS
R33  spray_tile  7cbb862      detailed place,   -0.2      -0.0002   -     -         -         15,684      118,899
                              repair of every
                              endpoint
R33  spray_tile  7cbb862      clock tree,       -46.4     -9.5      -     -         -         16,405      125,678
                              useful skew,
                              hold rounds
R33  spray_tile  7cbb862      global route,     -67.8     -22       -     0         -         16,427      125,836
                              repaired
R33  spray_tile  7cbb862      detailed route,   -100.9    -7.6      -3.4  -         0         16,427      125,836
                              sign-off SS
R34  spray_top   d37f03f      detailed place    +24.0     0         -     -         -         5,501       26,315
R34  spray_top   d37f03f      clock tree        +2.3      0         -56   -         -         6,449       37,947
R34  spray_top   d37f03f      global route,     -12.2     -0.088    -46   0         -         6,513       38,348
                              repaired
R34  spray_top   d37f03f      detailed route    -69.2     -0.58     -89   -         0         6,513       38,348
                              (repair stage's
                              extraction)
R34  spray_top   9d94be1      repair stage,     +0.1      0         -89   -         -         6,513       38,348
                              threshold
                              voltages only
R35  spray_tile  b2b053f      repair stage,     -27.7     -0.56     -3.0  -         -         16,427      125,836
                              threshold
                              voltages only
R36  spray_tile  9c6c9a3      detailed place,   -0.2      -0.0002   -     -         -         15,684      118,899
                              repair of every
                              endpoint
R36  spray_tile  9c6c9a3      clock tree        -46.4     -9.5      -     -         -         16,405      125,678
R36  spray_tile  9c6c9a3      global route,     -67.8     -22       -     -         -         16,427      125,836
                              repaired
R36  spray_tile  9c6c9a3      repair stage,     -27.7     -0.56     -3.0  -         0         16,427      125,836
                              threshold
                              voltages only
R36  spray_top   9c6c9a3      detailed place    +17.8     0         -     -         -         5,501       26,314
R36  spray_top   9c6c9a3      clock tree        +2.3      0         -     -         -         6,448       37,944
R36  spray_top   9c6c9a3      global route,     -29.2     -0.198    -     -         -         6,508       38,319
                              repaired
R36  spray_top   9c6c9a3      detailed route    -81.3     -1.8      -72   -         0         6,508       38,319
                              (repair stage's
                              extraction)
R36  spray_top   9c6c9a3      repair stage,     0.0       0         -72   -         -         6,508       38,319
                              threshold
                              voltages only
R36  spray_tile  a28d0d6      sign-off SS,      -27.7     -0.56     -3.0  -         0         16,427      125,836
                              whole run
R36  spray_top   a28d0d6      sign-off SS       0.0       0         -69   -         -         6,508       38,319
===  ==========  ===========  ================  ========  ========  ====  ========  ========  ==========  ======

Areas are standard-cell areas. The cell counts of R01, R02 and R06 are after technology mapping,
and R02 counts the top's own cells, with the eight tiles as black boxes. R03 and R05 were
scratch runs on their own build folders, and their figures are taken from the runs' logs. No
stage in these runs repairs setup after placement, except R05. R06 and R07 are the landed RTL,
with registered eligibility. Hold, overflow and DRC need a clock tree and routing, which no run
has reached yet.

R08 placed the top on the landed RTL with the flow of the final commit, less the routing-layer
setting (which the placer does not read), against the tile's views from R07. The die is 441.3
by 551.6 um (0.8 to 1), the spine 83.9 um and the channels 10 um. ``tm_clk`` missed by 268 ps
(TNS -2.2 ns) and ``clk_core`` by 815 ps. The ``clk_core`` miss is ``quadrant_id``, which
reaches all eight tiles' strap pins unregistered: the top's budget (460 ps outside) and the
tile's pin budget (480 ps) leave about 20 ps for a wire across the die, so the strap needs a
register in the north band. The ``tm_clk`` miss is cell-bus stage 2, which the placer puts in the
channels far from its south pins. Placement regions for the two cell-bus bands were tried, but
legalization did not finish with them (a run at the landed RTL was stopped after 40 minutes in
detailed placement), so they were withdrawn. An earlier scratch placement, before the 320 ps
slew limit in every SDC and the west-to-east scan stripes, gave -757 ps and -259 ps, with a
3.6 ns slew on the ``quadrant_id`` net and chain 51 running from the south band to a north scan
input.

R11 took the top through placement and its own clock trees against the tile's views from the
tile's clock-tree stage, so its tile arcs carry the tile's misses and its balance is about 40 ps
off the routed tile's. Its WNS and TNS are ``clk_core``'s, with clocks propagated in the clock-tree
row. ``tm_clk`` missed by 169 ps at placement and by 217 ps after the tree (cell-bus stage 1 to
stage 2). Its record is "The top's clock trees".

R09 is the pairwise search of a branch that main did not take (record "In-flight loop and stamp
paths at placement"). R10 is the lookup and FIFO work that main took, and its worst slack is the
in-flight loop, which R10 did not change. R12 is the tile's first pass past placement, in the
flow's own stages with their setup and hold repair, and its record is "First full pass of the
tile", which also holds R13 (the top in the same build, stopped in global routing) and R14 (a
placement density of 0.56). Its hold figures are the worst from each stage's report, its
overflow is that of global routing, and its DRC count is the detailed router's.

R15 is the loop structure of the loop2 branch (record "In-flight loop structure at placement").
Main took it in a merge (5391e8c) and reverted it before its continuous-integration run ended:
the tile's floorplan check failed, since the branch's 10,326 flops fill each of the tile's six
scan chains with 1,721, against at most 1,500, and a seventh chain needs scan ports at both
levels.
Its first row is main's RTL with gain-based buffering at placement, which was not kept. The
ff1f872 row has setup repair at placement for 100 passes (from ada5d52) and the 6e7655c row for
1,000, with the same RTL. The 84634d9 row, also with that RTL, was placed from their global
placement by the flow's later steps without setup repair, in a scratch script. 087c4b4 was
reverted.

R16 is a repair of R12's routed tile that was stopped in its detailed route, which did not
keep the routed nets (record "Repair of the routed tile"); its figures are those of its
extracted session before the repair, with hold after it. R17 is the top's new pins, port
buffers and cell bus (record "The top's pins, port buffers and cell bus"). Its overflow is that
of a first global route of the placed database without rip-up passes at 13a2d2c, and after 30
rip-up passes at 1bc4976; its timing rows are ``clk_core``'s, with ``tm_clk`` at -27.8 ps
(13a2d2c), +171.9 ps (1bc4976) and +101.8 ps (clock tree).

R18 is the top's detailed route and sign-off (record "The top's detailed route and first
sign-off"): its figures are sign-off's at SS in func, setup over both clocks and hold at SS, with
the router's 34 markers as its DRC count, since the sign-off deck did not finish. R19 is the
loop's tail at placement and R20 the integration with eight scan chains (record "The loop's tail
at placement, and eight scan chains"); the R20 top row is placed against views from the R20
tile's placement, with ``tm_clk`` meeting. The 6b415ca row is the CI run on a clean clone of the
merged commit; its area counts taps.

R21 is main's tile placed with scan flops free to size up to SDFHx2 to SDFHx4 after the scan
swap (a5ad1aa, on its own branch), from the same synthesis and floorplan as a run of main at
7d0d407, which placed at -193.1 ps as CI had. The worst path moved from a threshold copy with 22
loads into the eligibility compares to the search's winner into ``u_inflight.count``, -180.6 ps.
A second variant, setup repair over the worst 20% of endpoints for up to 300 passes, was stopped
after 25 minutes in repair without a result. R21's clock stage was stopped twice: its setup
repair of the worst endpoint ran 35 minutes without a result, and without it the hold repair
(2,947 endpoints, -46.5 ps, TNS -20.1 ns, against 1,302 endpoints in R12) was stopped after
3 h 20 min; a stack sample of it, taken with gdb, was in the search of required times that the
resizer runs after each hold buffer. R22 is the top placed with its credit registers moved (record "The top's credit
registers and clock estimate"), against R20's views of the placed tile.

R23 is the top against views of main's tile with a clock tree and no repair (record "The top
against main's tile, through the clock tree"). Its clock-tree row is ``clk_core``'s, with
``tm_clk`` at -20.0 ps.

R24 is sign-off's DRC alone on R18's layout (record "The top's DRC at sign-off"); its DRC count
is the judged markers over the 504 windows that the deck ran.

R25 is main's tile from R21's placement through the clock tree and global route with hold
repaired in rounds (record "The tile's hold repair in rounds"); its hold figures are at the
worst corner, with placement estimates after the tree and global-route parasitics after global
routing, its routed row is the flow's own extraction at SS, with the router's DRC count, and its last
row is sign-off's slack check alone, setup at SS in func and hold at SS. R26 is the top with a load broadcast register for each tile row, against views of
R25's clock stage (record "The top's load broadcast by row"); its 3240354 row has the copies
level with their tile pins, and its clock-tree and global-route rows give ``clk_core``, with ``tm_clk`` at
-15.1 ps (3240354), +75.4 ps and +84.0 ps.

R27 is setup repair over every failing endpoint, in a scratch session on the tile that
``make tile-place`` placed at ae00193 (record "The tile's setup repair at every failing
endpoint"). The flow with that repair and the loop's mask registers on the free clock (832c3c1)
was stopped in its first repair passes and withdrawn.

R28 is the tile rebuilt on a new machine (record "The tile's setup repair at every endpoint, and
loop registers on the free clock"). Its aed5843 rows have the repair over every endpoint in a
session of its own; its "mask on free clock" rows are aed5843 with the loop's mask and member
registers on the free clock and the scan enable buffered before repair (the RTL of 8f82feb, a
flow between aed5843 and a021869); its bdd9b64 row adds the lookup's threshold copies on the
free clock and is the flow of that commit, which the CI-equivalent run on a clean clone placed
identically (40 min 45 s, passed). Hold figures are at the worst corner with placement
estimates after the tree and global-route parasitics after global routing.

R29 changed the tile's flow on bdd9b64's RTL (record "The tile with LVT scan flops and
timing-driven placement"): A is LVT scan flops alone, B adds timing-driven global placement, and
D (the flows of b131c18 and 940c5cf) adds chain heads beside the scan inputs and the SLVT clock
tree. A's and B's worst paths are scan inputs into far chain heads; their worst paths between
registers read -60.6 ps and -18.6 ps. The CI-equivalent run on a clean clone of 940c5cf placed the
tile identically (-1.9 ps, TNS -12.3 ps, 118,264 cells; its repair took 1,062 s) and passed in
48 min 39 s. Hold figures are at the worst corner, as in R28;
global routing ended without an overflow error. Its routed row is sign-off's slack check at SS in
func, with hold at its worst corner (FF), the router's DRC count, and the flow's figures for
area and cells.


R30 changed the tile's flow again on the same RTL (record "The tile with a centred grid, a split
scan enable and useful skew"): A has the centred grid, the split scan enable, the 500 ps scan
input bound and useful skew after the tree; C is A's clock-stage database taken through the
global-route stage of b96fe5f, which adds setup repair there. A's detailed route was stopped.
R31 is the top from synthesis to global route against the views of R29's routed tile (record
"The top against the routed tile's views"); its hold figures are at FF.
R32 is the top from synthesis to sign-off against the views of R30's routed tile, with an SLVT
trunk (record "The top with an SLVT trunk against R30's routed tile"); hold at FF.
R33 is the tile rebuilt from its RTL on a new build folder with the flow of R30 and a repair
stage after detailed routing, whose route stopped on DRT-1231 and was not kept (record "The tile
rebuilt from its RTL, with the repair stage on extracted wires"); its routed row is sign-off's.
R34 is the top against R33's tile views with M8 and M9 pairs every 6.25 um (record "The top with a
dense M8 and M9 grid against R33's tile"); hold at its worst corner. Its routed row is the repair
stage's timing of the routed top on wires extracted in a session of their own, and its repair
stage row the same after the stage's threshold-voltage swaps (9d94be1), both with both corners
loaded.
R35 is the tile's repair stage by threshold-voltage swaps on R33's routed tile (record "The tile's
repair stage by threshold-voltage swaps"), its written database extracted and timed in sessions
of their own; hold at FF.
R36 is both levels rebuilt from the committed flow on an empty build folder, the top for the
first time against R35's tile views (record "Both levels rebuilt on an empty build folder, and
the top's hand-off views"). Its tile rows equal R33's and R35's, the repair-stage row from the
stage's own report of the written database (hold at FF). The top's rows are the worst of its two clocks, its routed and repair
rows as R34's, hold at FF. Its sign-off rows are sign-off's own slack at SS in func (the
top's run without drc, hold at FF), the tile's DRC count from sign-off's drc check.
