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

*`spray_tile` routed (run R12): RVT cells in blue (the flops along the descriptor edge, west),
LVT in green, SLVT in red. The top's placement (R17) is in `runs/spray_top_place.png`.*

**The design is not signed off.** The tile is routed with no detailed-routing violation and
misses the 840 ps clock by 838 ps at sign-off's slow corner (R12), in its in-flight loop. A
rework of the loop on branch loop2 (R15) misses by 234 ps at placement; it was merged and taken
out again (5391e8c, reverted), because its 10,326 flops need seven scan chains of at most 1,500
and the tile has six. The top has new
pins, port buffers and a cell bus down the spine (R17): after its clock tree `clk_core` misses
by 159 ps on one scan output and by 30 ps on the load broadcast, `tm_clk` passes, and its global
route has no overflow. Its detailed route reached 875 violations after two passes and was then
stopped by the out-of-memory killer, so the top has no GDS and no sign-off run yet. The open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup at SS, tile, at placement | WNS -42 ps or better | -998 ps, TNS -1,498 ns (no setup repair); on branch loop2, not merged, -234 ps, TNS -413 ns with setup repair of the worst endpoint (-604 ps without) | R12, c097f67; R15, 6e7655c |
| `clk_core` setup and hold at SS, tile, after global-route repair | - | -783 ps, TNS -1,489 ns, 2,354 endpoints; hold -30.6 ps (scan inputs) | R12, c097f67 |
| `clk_core` setup and hold, tile, routed, sign-off | not negative at SS, TT and FF | setup -838 ps (SS), -397 ps (TT), -168 ps (FF), TNS -1,566 ns at SS; hold -47 ps (scan inputs to their first flops) | R12 sign-off, ebe895a |
| detailed-routing violations, tile | 0 | 0 after five passes | R12, 29c46f9 |
| `clk_core` and `tm_clk` setup at SS, top, at placement | -42 and -45 ps or better | -113.8 ps, TNS -0.1 ns (`clk_core`, one endpoint: the top's scan chain 49 to `scan_out[49]`, which func bounds too), +171.9 ps (`tm_clk`), against the routed tile's views; 26,223 cells, SLVT 0.0% | R17, 1bc4976 |
| `clk_core` and `tm_clk` setup at SS, top, after the clock tree | - | -159.4 ps, TNS -2.3 ns (`clk_core`: `scan_out[49]`, then -30 ps from the load broadcast to the south row's tiles), +101.8 ps (`tm_clk`); hold -1.6 ps after 16,011 hold buffers; 43,301 cells, SLVT 1.0% | R17, 8b1ade9 |
| global-route overflow, top | 0 | 0; after the stage's repair `clk_core` -157.8 ps, TNS -2.5 ns, `tm_clk` -1.8 ps, with global-route wires; 43,371 cells, SLVT 2.0% | R17, 0b89fa5 |
| descriptors per cycle, lowest tile, virus | 2.0 | 2.000 | bench `test=virus`, e189e4c |
| egress state to tile load registers | at most 6 cycles | 4 cycles | bench `test=load_latency`, e189e4c |
| own sprays to in-flight counts | 1 cycle | 1 cycle (model comparison) | every bench run, e189e4c |
| tile cells (planned) | about 26,000 | 76,596 after synthesis at 8 groups, 90,621 after global-route repair; 97,307 after synthesis and 103,973 at placement on branch loop2 | R12, c097f67; R15, 6e7655c |
| top cells of its own (planned) | about 14,000 | 8,396 after synthesis | R02, 9fd057c |
| `NUM_GROUPS` | 8 to 24, nearest 26,000 cells | 8 | R01 |
| tile utilization | 56% after routing | 53.9% at placement, 56.8% after global-route repair | R12, c097f67 |
| SLVT share | at most 32% of cells | 0.7% at placement, 8.2% after global-route repair (tile); 2.4% at placement on branch loop2; 1.0% after the clock tree and 2.0% after global routing (top) | R12, c097f67; R15, 6e7655c; R17, 8b1ade9 and 0b89fa5 |
| RTL line and branch coverage | 90% | 99.3% lines, 99.0% branches (tile); 99.4% and 99.0% (top); the same on branch loop2 (99.3%, 99.0%; 99.4%, 99.1%) | sign-off coverage, c097f67 and 372bacf; loop2 at 207adbd |
| mutants caught | 85% and 70% (control) | 96.7% and 95% (tile), 96.7% and 90% (top); 90% and 95% on branch loop2 (tile) | sign-off mutants, c097f67 and 372bacf; loop2 at ff1f872 |
| `clk_core` skew, flat | at most 100 ps | not yet run flat; the tile's registers lie within 55 ps at SS after its tree, and the top's taps within 40 ps of the tiles' view latency | R12, c097f67; R11, 6dd0553 |
| IR drop, DRC, LVS | see the specification | tile: IR 0.49% (VDD) and 0.47% (VSS) against 0.8% at its pins, DRC and LVS pass; the top is not routed (its detailed route stopped at 875 violations after two passes, R17) | R12 sign-off, ebe895a |
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF FAIL only on the record's stale pending row, since removed; slack and electrical open, 25 checks passed; `runs/signoff.csv` written | R12 database, sign-off with `--record` at 640acaa |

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
