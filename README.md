# Packet-spray block

The packet-spray block serves one quadrant of a 51.2 Tb/s scale-out Ethernet switch. Eight
spray tiles each take two 96-bit descriptors a cycle from a 1.6 Tb/s ingress pipe, choose the
least-loaded eligible uplink of the descriptor's path group (ties spread by an LFSR dither),
stamp it with that uplink's path sequence number and send two 128-bit descriptors a cycle to the
traffic manager. The top level quantizes the quadrant's egress state into loads, merges 48
remote loads, broadcasts all 64 to the tiles, routes credit returns, and carries the traffic
manager's 1,024-bit cell bus through two register stages. The kit is ASAP7, the core clock
1.19 GHz.

<img src="runs/spray_tile_route.png" width="240" alt="spray_tile after routing">

*`spray_tile` routed with LVT scan flops and timing-driven placement (run R29, 940c5cf): RVT cells in blue, LVT in green (the scan flops among them), SLVT in red. The routed top (R18), with the tiles in grey, is in `runs/spray_top_route.png`, and the top placed with a load broadcast register per tile row (R26, eaf6055) in `runs/spray_top_place.png`; the tile placed at b131c18 (R29) is in `runs/spray_tile_place_r29.png`.*

**The design is not signed off.** R30 rebuilt the tile with a centred power grid, scan-enable nets of at most 24 sinks, a 500 ps bound on the scan inputs in func, one round of useful skew after the clock tree and setup repair at global route: placed at -0.2 ps, -46.4 ps after the tree with the chain heads' hold repaired, -67.8 ps after global-route repair, routed with no violation and read -100.9 ps, TNS -7.6 ns by the final stage (R29: -90.9 ps, -39.3 ns); sign-off has not been run on it yet (record "The tile with a centred grid, a split scan enable and useful skew"). The top against views of R29's routed tile (R31) meets setup through global route (-0.5 ps) and misses hold at FF by 100.8 ps at the tiles' inputs, because its taps are balanced with delay buffers at SS. The tile of record is now R29's (940c5cf): the reworked loop with LVT scan flops, timing-driven global placement and each scan chain starting beside its input, placed at -1.9 ps (TNS -12.3 ps) against the -42 ps target, routed with no detailed-routing violation in 45 minutes, with GDS. Its sign-off run with every check (R29) fails, apart from the five checks named below, on what `signoff/pending` lists: setup -90.9 ps at SS in func (1,510 endpoints, TNS -39.3 ns; TT and FF met), hold -22.3 ps at SS and -22.8 ps at FF on the eight chain heads, 30 pins over the slew limit at SS (59 at FF) on the scan enable, static IR drop 0.90% (VDD) and 1.01% (VSS) against 0.8%, the cell count, and the credits test on both netlists from all-ones registers; DRC, LVS, routing, equivalence, power, design, bench, coverage, mutants, lock, structure, placement, crossings, grid, parasitics, corners and rtl pass. A second whole run on the same database, with three times sign-off's time-outs and `--record` (R29 full sign-off, at 782d74e, 1 h 45 min at 6 jobs), finished the timing audit in 102 minutes: sdc, constrained, exceptions and clocks pass, and `runs/signoff.csv` now holds R29's figures. That run read SIGNOFF FAIL only because those five checks still had pending rows, which are now removed; its failures are the five listed in `signoff/pending`. The failing paths lose about 48 ps to the clock tree, launch late against capture early, so the tree's balance is the next work. The flow's own final report had read +29.7 ps on this tile where sign-off read -90.9 ps, as it read -10.4 ps on R25's where sign-off read -256.8 ps: it timed the tile straight after extraction in its own session, and now times the SPEF that it writes, read back as sign-off reads its own, which gives sign-off's figure. The top
is routed only against R12's tile (R18), where sign-off reads setup -153.5 ps and hold -46.4 ps at
SS, 92 pins over the slew limit from one shared tie net and 34 router spacing markers; its DRC
fails four V1 and M1 rules where the top's cell rails cross the tiles (R24; the floorplan now
cuts those rows), its IR run was stopped by the out-of-memory killer, and LVS was not reached.
With a load broadcast register for each tile row, the top now meets both clocks after its clock
tree against R25's tile (R26: `clk_core` +0.2 ps, `tm_clk` +75.4 ps, hold -26.0 ps at FF), and
after global-route repair reads -18.2 ps on its egress-state inputs and hold -88.3 ps at FF on
the tiles' ready inputs; it has not been routed in detail again. The open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup at SS, tile, at placement | WNS -42 ps or better | -0.2 ps, TNS -0.2 ps, SLVT 3.3%, 118,899 cells, utilization 50.0% (R30, 95335f0; the CI-equivalent run at a90d761 identical); -1.9 ps, TNS -12.3 ps, SLVT 3.3%, 118,264 cells, utilization 49.8%, with LVT scan flops, timing-driven global placement (resizing kept virtual), chain heads beside their scan inputs and the repair over every failing endpoint (R29); -75.0 ps, TNS -67.2 ns with RVT flops and plain placement (R28, bdd9b64); -180.6 ps with repair of the worst endpoint only (R21, a5ad1aa); -998 ps before the loop's rework | R29, b131c18 (and the CI-equivalent run of 940c5cf) |
| `clk_core` setup and hold, tile, after the clock tree and global-route repair | - | R30: -46.4 ps, TNS -9.5 ns, hold +2.4 ps after the tree with useful skew (95335f0); -67.8 ps, TNS -21.7 ns, hold 0.0 ps after global-route setup repair, SLVT 6.8% (b96fe5f). 940c5cf (R29): -55.2 ps, TNS -22.2 ns after the tree, hold -27.1 ps at a chain head, SLVT 4.9%; -74.9 ps, TNS -58.5 ns at global route and -74.7 ps, TNS -63.0 ns, hold -28.5 ps after its repair, the failing paths losing about 60 ps to the free tree's skew. Before, bdd9b64: -120.2 ps, TNS -125.8 ns after the tree, hold -39.8 ps at a chain head, SLVT 5.0%; -152.0 ps, TNS -170.0 ns at global route and -151.1 ps, TNS -167.6 ns, hold -40.8 ps after its repair (R28). Mask and member registers alone on the free clock: -133.9 ps, TNS -137.8 ns after the tree (a scan input to its chain head; -130.7 ps between registers, from the gated threshold copies), hold -24.5 ps; -235.9 ps, TNS -186.1 ns after global-route repair (R28, between aed5843 and a021869). aed5843: -182.2 ps and -210.6 ps (R28). Before: reworked loop: -242.7 ps, TNS -368.6 ns after the tree, with hold repaired in rounds to three chain heads (-31.6 ps); -268.8 ps, TNS -403.2 ns after global-route repair, hold -63.0 ps on the chain heads with global-route parasitics | R29, 940c5cf; R28, bdd9b64; R25, c5c324b and f9176da |
| `clk_core` setup and hold at SS, tile, after global-route repair, before the loop's rework | - | -783 ps, TNS -1,489 ns, 2,354 endpoints; hold -30.6 ps (scan inputs) | R12, c097f67 |
| `clk_core` setup, tile, routed, reworked loop | not negative at SS, TT and FF | sign-off slack check alone: setup -256.8 ps (SS, TNS -382.2 ns over 2,699 endpoints, the loop), -70.0 ps (TT) and -36.9 ps (FF) on scan inputs; hold -24.2 ps (SS) on three scan inputs, both modes. The flow's own final report reads -10.4 ps at SS, not explained | R25, sign-off --only slack at 19e9617 |
| `clk_core` setup and hold, tile, routed, sign-off | not negative at SS, TT and FF | setup -90.9 ps at SS (1,510 of 21,212 endpoints, TNS -39.3 ns; stamp winner register into `tmd_desc`), met at TT and FF; hold -22.3 ps (SS), -22.0 ps (TT), -22.8 ps (FF) on the chain heads behind `scan_in`. Before: R12 setup -838 ps (SS), hold -47 ps | R29 sign-off, 940c5cf; R12 sign-off, ebe895a |
| detailed-routing violations, tile | 0 | 0 after six passes (48 min 53 s at ten threads, 36.9 GB; R30 C, b96fe5f); 0 after six passes (1 h 39 min, 37.6 GB), the reworked loop; 0 after five passes before the rework | R25, f9176da; R12, 29c46f9 |
| `clk_core` and `tm_clk` setup at SS, top, at placement | -42 and -45 ps or better | both met: `clk_core` +24.9 ps, `tm_clk` +18.2 ps, 26,434 cells, SLVT 0.0%, with a load broadcast register per tile row, against views of R25's tile with its clock tree and hold repair; +0.7 ps with one broadcast register for all tiles, 27,489 cells, SLVT 0.8% (views of main's tile with a scratch clock tree); -84.9 ps, TNS -2.4 ns before the credit registers moved toward their tiles. Against R12's routed tile: -113.8 ps on one endpoint (`scan_out[49]`, since bounded at 200 ps), `tm_clk` +171.9 ps | R26, eaf6055; R23, 29f165e; R20, 3d5973a; R17, 1bc4976 |
| `clk_core` and `tm_clk` setup at SS, top, after the clock tree | - | both met: `clk_core` +0.2 ps (an egress-state port into its register), `tm_clk` +75.4 ps; hold -26.0 ps at FF (`ing3_tx_ready` into tile 3) after 18,317 hold buffers; 45,861 cells, SLVT 1.4%, against views of R25's tile. With one broadcast register for all eight tiles: -99.6 ps, TNS -23.2 ns, `tm_clk` -20.0 ps (R23). Against R12's routed tile: -159.4 ps, TNS -2.3 ns, `tm_clk` +101.8 ps; hold -1.6 ps after 16,011 hold buffers | R26, eaf6055; R23, 7c06fb6; R17, 8b1ade9 |
| global-route overflow, top | 0 | 0 with a load broadcast register per tile row, against R25's tile views; after the stage's repair `clk_core` -18.2 ps, TNS -2.3 ns (egress-state ports into their input registers), `tm_clk` +84.0 ps, hold -88.3 ps at FF (ready inputs into the tiles, not repaired at this stage), 46,234 cells, SLVT 3.1%. Against R12's tile: 0; `clk_core` -157.8 ps, TNS -2.5 ns, `tm_clk` -1.8 ps, 43,371 cells, SLVT 2.0% | R26, ff8b0de; R17, 0b89fa5 |
| setup and hold, top, routed, sign-off | not negative at SS, TT and FF | setup -153.5 ps at SS, TNS -34.8 ns over 951 endpoints (credit and load registers to the south row, cell-bus stage 1 to stage 2); hold -46.4 ps (SS), -11.2 ps (TT), -19.4 ps (FF) | R18 sign-off, f8d9afd |
| detailed-routing violations, top | 0 | 34 M2 spacing markers at the spine edge of tiles 4 and 5, after 16 passes | R18, f487f9a |
| descriptors per cycle, lowest tile, virus | 2.0 | 2.000 | bench `test=virus`, e189e4c |
| egress state to tile load registers | at most 6 cycles | 4 cycles | bench `test=load_latency`, e189e4c |
| own sprays to in-flight counts | 1 cycle | 1 cycle (model comparison) | every bench run, e189e4c |
| tile cells (planned) | about 26,000 | 114,853 after synthesis at 8 groups and 118,724 at placement (the reworked loop); 76,596 after synthesis before the rework | R19, 58fcb83; R12, c097f67 |
| top cells of its own (planned) | about 14,000 | 8,396 after synthesis | R02, 9fd057c |
| `NUM_GROUPS` | 8 to 24, nearest 26,000 cells | 8 | R01 |
| tile utilization | 56% after routing | 53.9% at placement, 56.8% after global-route repair | R12, c097f67 |
| SLVT share | at most 32% of cells | 8.24% over the routed block, eight R12 tiles and the R18 top (own check); 4.9% of the routed tile's cells (R29, 940c5cf) | own check on the R18 and R12 databases, f8d9afd; R29 flow report |
| RTL line and branch coverage | 90% | 99.3% lines, 99.1% branches (tile); 99.4% and 99.1% (top) | sign-off coverage on the merged RTL, 39f64c9; the top again at e3edc11 |
| mutants caught | 85% and 70% (control) | 96.7% and 100% (tile), 100% and 90% (top); the loop compare's survivor is caught by the threshold edges of `test=credits`, and the three left are reset and link-state terms that no port shows (record "Testbench, mutants and coverage") | sign-off mutants, e3edc11 |
| `clk_core` skew, flat | at most 100 ps | 216.5 ps at SS in func over 57,732 registers, from `row_quadrant_q[5]` (earliest) to a register of tile 4 (latest); FF not run | R18, own check (`make check-skew`, SS only) at 6d32cde |
| IR drop, DRC, LVS | see the specification | tile: IR 0.90% (VDD) and 1.01% (VSS) against 0.8% at its pins (R29; R12's tile 0.49% and 0.47%), DRC and LVS pass (R29); top: DRC fails four rules over 504 of 2,520 windows (283,582 V1 and M1 markers, where the top's rails cross the tiles, since cut in the floorplan); IR stopped by the out-of-memory killer at 41.4 GB in a run of the remaining checks, LVS not reached | R12 sign-off, ebe895a; R24 (sign-off drc on R18's layout, 7d0d407); R18 sign-off, f8d9afd |
| sign-off verdict, tile | SIGNOFF PASS | slack, electrical, size, ir and gatesim fail as `signoff/pending` lists; 23 checks pass, sdc, constrained, exceptions, clocks and record among them (the run read SIGNOFF FAIL on the pending rows of those five, since removed) | R29 full sign-off, 940c5cf database, 782d74e's configuration |

## Use

The project needs these tools on the path: the machine's sign-off command `signoff`, Yosys
with `read_slang`, OpenROAD, Verilator 5, Python 3 with KLayout's module (layout pictures), and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the tile through detailed placement, the top's synthesis, the early constraint checks of both levels, and the floorplan and scan check with its bad-input case |
| `make tile-place`, `make top-place` | a level through placement, saving a database after each stage in `build/LEVEL/` |
| `make check-floorplan` | the floorplan and scan check on the placed databases |
| `make tile-gds`, `make tile-views`, `make top-gds` | the clock tree, global and detailed routing, fill and GDS of a level, and the tile's LEF and Liberty (one session for each of SS, TT and FF) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the project's own checks and the simulations; it fails if any part fails, and takes hours |
| `make signoff-tile`, `make signoff-top` | one level's GDS and its `signoff run` |
| `make own-checks`, `make own-checks-bad` | the project's own checks (SLVT share, skew, utilization, channels, load latency, IR at clock cells, flat timing) on the final databases and sign-off's outputs, and each check on its bad inputs |
| `make sims`, `make sims-bad` | the scan shift simulation through every chain of both levels and the four-state simulation, and each on its bad input |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and constraints of both levels in `build/handoff/` |

`build/` holds every output and is not committed. CI runs `.ci/run`, which calls `make -j2 ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and the self-checking testbench of `spray_top` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the flow library (`flow/lib`) and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and records |
| `scripts/` | generators and the project's own checks |
