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

*`spray_tile` routed (run R30, b96fe5f): RVT cells in blue, LVT in green (the scan flops among them), SLVT in red. The top routed against R35's tile views with the dense M8 and M9 grid (R36), with the tiles in grey, is in `runs/spray_top_route.png`; the static IR maps of both levels are `runs/spray_tile_ir_*.png` (R30) and `runs/spray_top_ir_*.png` (R32).*

**The design is not signed off.**

- **Tile (R35, b2b053f; rebuilt to the cell from the committed flow as R36).** R33's routed tile (rebuilt from its RTL, equal to R30 to the cell) through the repair stage, which now changes only threshold voltages, so that no wire is routed again: 2,115 cells to SLVT on failing setup paths and 605 to slower twins on short hold paths, registers and clock gates left alone (record "The tile's repair stage by threshold-voltage swaps"). Its whole sign-off run (`--record`, every check, both modes, 1 h 45 min) reads SIGNOFF OPEN with 25 checks passing, and R36's whole run (2 h 2 min) gave the same verdict and figures to the digit; IR 0.59% (VDD) and 0.67% (VSS) against 0.8%, 80.3 mW; DRC, LVS, electrical, clocks and gatesim pass. Open on `signoff/pending`: slack (setup -27.7 ps at SS in func over 79 endpoints, TNS -0.56 ns, through the in-flight count's update; hold -3.0 ps at FF on 9 endpoints, TNS -8.3 ps) and size (114,720 cells against 78,000). R33 missed setup by 100.9 ps (TNS -7.6 ns).
- **Top (R36, a28d0d6, against R35's tile views).** Rebuilt from the committed flow on an empty build folder (record "Both levels rebuilt on an empty build folder, and the top's hand-off views"): detailed route 0 violations after seven passes (38 min 56 s at twelve threads, 36.8 GB); the repair stage swapped 585 cells in threshold voltage and changed no wire; 38,319 cells, SLVT 5.7%. Sign-off (`--only`, every check but drc, rtl and the function checks; ir and routing in a run of their own, since the out-of-memory killer stopped the first beside the tile's whole run, and levels after that run):
  - slack: setup met at every corner (0.0 ps at SS); hold -33.9 ps at SS (317 endpoints), -32.7 ps at TT (1,442) and -69.5 ps at FF (2,101, TNS -58.35 ns), func and shift, at the tiles' inputs and the remote-load inputs. The tiles' clock taps are latest at FF, since the tiles' branches (trunk wire and the tile's own tree) slow less from FF to SS than the registers' buffers do, and the repair stage, which changes only threshold voltages, found no cell to slow on 3,448 of 3,480 hold paths under 10 ps.
  - clocks fails on port skew: `clk_core`'s port registers stand up to 56.6 ps off the mean (at FF, 2 of 1,044) against 42 ps, and `tm_clk`'s up to 121.2 ps (the cell bus's free stage-1 valid register, at SS, 2 of 2,050) against 45.5 ps.
  - electrical: 13 slew pins at SS (worst 0.348 ns at `cr_bytes[173]`'s D pin), 9 at FF.
  - ir: 2.45% on VDD (at tile 6's supply pins) and 2.66% on VSS (tile 3's) against 1.6%, with the tiles counted at their own run's power, as R34's on the same grid.
  - routing, LVS, grid, macros, power, equiv, structure, crossings, placement, parasitics, corners, sdc, constrained and exceptions pass; levels is open on the tile's open run.
  - `make top-views` writes its LEF (525.096 by 656.37 um) and Liberty for SS, TT and FF; `clk_core`'s clock-tree arcs span 631.5 to 782.6 ps at SS and 377.2 to 541.4 ps at FF (rise), the tiles' registers included.
  - R34 (R33's tile views, the same grid) read hold -85.5 ps at FF and `tm_clk` port skew over the limit on 1,138 registers at FF.
- **Not run in this state:** the top's drc (`signoff/pending` row `spray_top:drc`), rtl and gatesim on R36's top (the top's bench, coverage and mutants run in CI on this RTL), the own skew check at SS (row `skew_flat`; at FF it reads 152.7 ps against 100), and a balance of the top's clock taps on extracted wires, which the repair stage has (`flow/lib/clock_balance.tcl`) but keeps off: with it, the router left 811 violations along the spine (R34). Own check ir-clock on R36: 5.61% against 1.6% (row `ir_clock_cells`); no IR ECO has been made. Own flat timing on R36 (FAIL): setup -27.7 ps at SS inside the tiles, hold -7.4 ps at SS and -14.7 ps at FF at the top's inputs (row `timing_flat`).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup at SS, tile, at placement | WNS -42 ps or better | -0.2 ps, TNS -0.2 ps, SLVT 3.3%, 118,899 cells, utilization 50.0% (R30, 95335f0; the CI-equivalent run at a90d761 identical); -1.9 ps, TNS -12.3 ps, SLVT 3.3%, 118,264 cells, utilization 49.8%, with LVT scan flops, timing-driven global placement (resizing kept virtual), chain heads beside their scan inputs and the repair over every failing endpoint (R29); -75.0 ps, TNS -67.2 ns with RVT flops and plain placement (R28, bdd9b64); -180.6 ps with repair of the worst endpoint only (R21, a5ad1aa); -998 ps before the loop's rework | R29, b131c18 (and the CI-equivalent run of 940c5cf) |
| `clk_core` setup and hold, tile, after the clock tree and global-route repair | - | R30: -46.4 ps, TNS -9.5 ns, hold +2.4 ps after the tree with useful skew (95335f0); -67.8 ps, TNS -21.7 ns, hold 0.0 ps after global-route setup repair, SLVT 6.8% (b96fe5f). 940c5cf (R29): -55.2 ps, TNS -22.2 ns after the tree, hold -27.1 ps at a chain head, SLVT 4.9%; -74.9 ps, TNS -58.5 ns at global route and -74.7 ps, TNS -63.0 ns, hold -28.5 ps after its repair, the failing paths losing about 60 ps to the free tree's skew. Before, bdd9b64: -120.2 ps, TNS -125.8 ns after the tree, hold -39.8 ps at a chain head, SLVT 5.0%; -152.0 ps, TNS -170.0 ns at global route and -151.1 ps, TNS -167.6 ns, hold -40.8 ps after its repair (R28). Mask and member registers alone on the free clock: -133.9 ps, TNS -137.8 ns after the tree (a scan input to its chain head; -130.7 ps between registers, from the gated threshold copies), hold -24.5 ps; -235.9 ps, TNS -186.1 ns after global-route repair (R28, between aed5843 and a021869). aed5843: -182.2 ps and -210.6 ps (R28). Before: reworked loop: -242.7 ps, TNS -368.6 ns after the tree, with hold repaired in rounds to three chain heads (-31.6 ps); -268.8 ps, TNS -403.2 ns after global-route repair, hold -63.0 ps on the chain heads with global-route parasitics | R29, 940c5cf; R28, bdd9b64; R25, c5c324b and f9176da |
| `clk_core` setup and hold at SS, tile, after global-route repair, before the loop's rework | - | -783 ps, TNS -1,489 ns, 2,354 endpoints; hold -30.6 ps (scan inputs) | R12, c097f67 |
| `clk_core` setup, tile, routed, reworked loop | not negative at SS, TT and FF | sign-off slack check alone: setup -256.8 ps (SS, TNS -382.2 ns over 2,699 endpoints, the loop), -70.0 ps (TT) and -36.9 ps (FF) on scan inputs; hold -24.2 ps (SS) on three scan inputs, both modes. The flow's own final report reads -10.4 ps at SS, not explained | R25, sign-off --only slack at 19e9617 |
| `clk_core` setup and hold, tile, routed, sign-off | not negative at SS, TT and FF | R35 (R33's routed tile, 2,720 cells swapped in threshold voltage by the repair stage, no wire changed): setup -27.7 ps at SS (79 of 21,212 endpoints, TNS -0.56 ns, in-flight count update), hold -3.0 ps at FF (9 endpoints). R33 (the tile rebuilt, equal to R30): setup -100.9 ps at SS (659 of 21,212 endpoints, TNS -7.6 ns; stamp winner register into the `tmd_desc` register), met at TT (+104.7 ps) and FF (+150.3 ps); hold +7.1 ps (SS), +0.5 ps (TT), -3.4 ps (FF, 14 endpoints). R29: setup -90.9 ps (TNS -39.3 ns), hold -22.8 ps on the chain heads; R12: setup -838 ps | R35 sign-off, b2b053f; R33 sign-off, 7cbb862; R30 sign-off (stopped in the timing audit), b96fe5f; R29 sign-off, 940c5cf |
| detailed-routing violations, tile | 0 | 0 after six passes (48 min 53 s at ten threads, 36.9 GB; R30 C, b96fe5f); 0 after six passes (1 h 39 min, 37.6 GB), the reworked loop; 0 after five passes before the rework | R25, f9176da; R12, 29c46f9 |
| `clk_core` and `tm_clk` setup at SS, top, at placement | -42 and -45 ps or better | both met: `clk_core` +24.9 ps, `tm_clk` +18.2 ps, 26,434 cells, SLVT 0.0%, with a load broadcast register per tile row, against views of R25's tile with its clock tree and hold repair; +0.7 ps with one broadcast register for all tiles, 27,489 cells, SLVT 0.8% (views of main's tile with a scratch clock tree); -84.9 ps, TNS -2.4 ns before the credit registers moved toward their tiles. Against R12's routed tile: -113.8 ps on one endpoint (`scan_out[49]`, since bounded at 200 ps), `tm_clk` +171.9 ps | R26, eaf6055; R23, 29f165e; R20, 3d5973a; R17, 1bc4976 |
| `clk_core` and `tm_clk` setup at SS, top, after the clock tree | - | R32 (SLVT trunk, views of R30's routed tile): `clk_core` +12.0 ps, `tm_clk` +78.1 ps, hold -7.6 ps at FF, 43,750 cells, SLVT 1.9%, latency about 590 ps (R31: about 750). both met: `clk_core` +0.2 ps (an egress-state port into its register), `tm_clk` +75.4 ps; hold -26.0 ps at FF (`ing3_tx_ready` into tile 3) after 18,317 hold buffers; 45,861 cells, SLVT 1.4%, against views of R25's tile. With one broadcast register for all eight tiles: -99.6 ps, TNS -23.2 ns, `tm_clk` -20.0 ps (R23). Against R12's routed tile: -159.4 ps, TNS -2.3 ns, `tm_clk` +101.8 ps; hold -1.6 ps after 16,011 hold buffers | R32, effff7b; R26, eaf6055; R23, 7c06fb6; R17, 8b1ade9 |
| global-route overflow, top | 0 | 0 (R32, effff7b: after repair `clk_core` -13.9 ps, TNS -26 ps, `tm_clk` +140.9 ps, hold -35.8 ps at FF, 44,133 cells, SLVT 2.1%). 0 with a load broadcast register per tile row, against R25's tile views; after the stage's repair `clk_core` -18.2 ps, TNS -2.3 ns (egress-state ports into their input registers), `tm_clk` +84.0 ps, hold -88.3 ps at FF (ready inputs into the tiles, not repaired at this stage), 46,234 cells, SLVT 3.1%. Against R12's tile: 0; `clk_core` -157.8 ps, TNS -2.5 ns, `tm_clk` -1.8 ps, 43,371 cells, SLVT 2.0% | R32, effff7b; R26, ff8b0de; R17, 0b89fa5 |
| setup and hold, top, routed, sign-off | not negative at SS, TT and FF | R36 (R35's tile views, the same grid and repair): setup met at every corner (0.0 ps at SS); hold -33.9 ps (SS, 317 endpoints), -32.7 ps (TT, 1,442), -69.5 ps (FF, 2,101, TNS -58.35 ns) at the tiles' inputs; clocks' port skew fails (`clk_core` 56.6 ps at FF against 42, `tm_clk` 121.2 ps at SS against 45.5). R34 (R33's tile views, dense grid, threshold-voltage repair): setup met at every corner; hold -30.4 ps (SS), -44.2 ps (TT), -85.5 ps (FF, 1,872 endpoints, TNS -66.3 ns) at the tiles' inputs; clocks' port skew fails (`clk_core` 50.2 ps against 42, `tm_clk` 131.5 ps against 45.5). R32: setup -5.4 ps at SS (5 endpoints, TNS -15.1 ps), `tm_clk` met; hold -43.6 ps (SS), -89.4 ps (TT), -134.7 ps (FF, 1,570 endpoints) at the tiles' inputs and the credit-return inputs, against R30's tile views. R18 (R12's tile): setup -153.5 ps, hold -46.4 ps (SS) | R36 sign-off without drc, a28d0d6; R34 sign-off without drc, 9d94be1; R32 sign-off without drc, effff7b; R18 sign-off, f8d9afd |
| detailed-routing violations, top | 0 | 0 after seven passes (38 min 56 s at twelve threads, 36.8 GB; R36, 9c6c9a3); 0 after nine passes (52 min at twelve threads, 36.0 GB; R34, d37f03f); 0 after eight passes (44 min at eight threads, 31.2 GB); R18: 34 M2 spacing markers after 16 passes | R32, effff7b; R18, f487f9a |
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
| `clk_core` skew, flat | at most 100 ps | 152.7 ps at FF in func over 89,124 registers, earliest the top's `local_load[4]`, latest a register of tile 2 (R36, sign-off's netlists and SPEF; SS not run); earlier 239.8 ps at SS and 270.0 ps at FF in func over 89,124 registers, earliest `u_quantize.credit_q[112]` at both; latest the top register `row_quadrant_q[4]` at SS and a register of tile 7 at FF (R32 top with R30 tiles, sign-off's netlists and SPEF; fails, `signoff/pending` row `skew_flat`); R18: 216.5 ps at SS | own check `scripts/check_flat.py skew` (func, SS and FF) on R30 and R32 sign-off outputs, 5e6685a; R18 at 6d32cde |
| static IR drop at clock cells | 1.6% at the virus power (2% at 1.25 times it): 1.0% for the top at the tiles' supply pins, 0.6% inside the tile | 5.61%: the top's drop at tile 2's supply pins 4.69%, at the top's own clock cells 4.11%, inside the tile at its clock cells 0.92% (fails; `signoff/pending` row `ir_clock_cells`); R34 with R33: 5.60% | own check `scripts/check_ir_clock.py` on R36's sign-off outputs of both levels, a28d0d6; R34 and R33, bdf3d44 |
| flat timing across the hierarchy | no negative slack in any mode and corner | setup -27.7 ps at SS in func (inside the tiles, the tile's own miss); hold -7.4 ps at SS (`rl_load[191]`), -14.7 ps at FF in func (`ing2_valid[0]` into tile 2) and -14.7 ps at FF in shift (fails; `signoff/pending` row `timing_flat`) | own check `scripts/check_flat.py timing` on R36's sign-off outputs of both levels, a28d0d6 |
| IR drop, DRC, LVS | see the specification | tile: IR 0.59% (VDD) and 0.68% (VSS) against 0.8%, DRC and LVS pass (R30); top: IR 2.45% (VDD) and 2.66% (VSS) against 1.6% with each tile counted at its own run's power, at the tiles' supply pins, LVS and routing pass (R36; R34 on the same dense M8 and M9 grid read 2.44% and 2.66%); R32: 8.57% and 9.52% without the tiles' power; top DRC not run on R36, R34 or R32 (R18's layout failed four V1 and M1 rules over 504 of 2,520 windows, since cut in the floorplan) | R30 sign-off, b96fe5f; R36 sign-off, a28d0d6; R34 sign-off, 9d94be1; R32 sign-off, effff7b; R24 on R18 |
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack (-27.7 ps, -3.0 ps hold) and size are open on `signoff/pending` (R35, b2b053f, the whole run with `--record`, 1 h 45 min; R36's whole run with `--record` at a28d0d6 the same to the digit, 2 h 2 min). R33: the same 25 (R33, the whole run with `--record`, 1 h 34 min). R30's run was stopped in the timing audit; R29's read SIGNOFF FAIL on pending rows, then removed | R35 sign-off, b2b053f; R33 sign-off, 7cbb862; R30, b96fe5f; R29, 940c5cf |

## Use

The project needs these tools on the path: the machine's sign-off command `signoff`, Yosys
with `read_slang`, OpenROAD, Verilator 5, Python 3 with KLayout's module (layout pictures), and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the tile through detailed placement, the top's synthesis, the early constraint checks of both levels, and the floorplan and scan check with its bad-input case |
| `make tile-place`, `make top-place` | a level through placement, saving a database after each stage in `build/LEVEL/` |
| `make check-floorplan` | the floorplan and scan check on the placed databases |
| `make tile-gds`, `make tile-views`, `make top-gds` | the clock tree, global and detailed routing, the repair stage on extracted wires (`5_2_eco`: SLVT swaps on failing setup paths and slower twins on short hold paths, which change no wire; a balance of the top's clock taps, slew, setup and hold repairs with the changed nets routed again are in the stage but off at both levels; the result extracted and timed in sessions of their own), fill and GDS of a level, and the tile's LEF and Liberty (one session for each of SS, TT and FF) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the project's own checks and the simulations; it fails if any part fails, and takes hours |
| `make signoff-tile`, `make signoff-top` | one level's GDS and its `signoff run` |
| `make own-checks`, `make own-checks-bad` | the project's own checks (SLVT share, skew, utilization, channels, load latency, IR at clock cells, flat timing) on the final databases and sign-off's outputs, and each check on its bad inputs |
| `make sims`, `make sims-bad` | the scan shift simulation through every chain of both levels and the four-state simulation, and each on its bad input |
| `make top-views` | the top's LEF and its Liberty for SS, TT and FF from the routed top (one session a corner), each Liberty with the clock pins' insertion delays to the earliest and latest register, the tiles' own included (`min_clock_tree_path`, `max_clock_tree_path`, written again by `flow/lib/clock_tree_arcs.tcl`, since OpenSTA's `write_timing_model` leaves the tiles' trees out of the maximum), and a file beside it with each clock's mean arrival at the level's own registers; the tile's views carry the same |
| `make handoff` | GDS, LEF, Liberty by corner with the insertion delays, netlist, SPEF and constraints of both levels in `build/handoff/` |
| `tclsh tests/cases/clock_tree_arcs_test.tcl` | the views' rewrite of the clock-tree arcs on toy Liberty files and latency reports, one good case and seven bad ones that must stop with their error; CI runs it |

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
