# repairs on the routed tile, timed on its extracted wires
# The tile's own tree is not balanced again here.
set eco_clock_taps {}
# Sign-off's electrical check passed on the routed tile (R33), and the stage's slew repair
# changed nothing there.
set eco_repair_design 0
# No setup repair here: with both corners loaded the resizer ran 35 minutes on the worst
# endpoint after the tree without a result, and the tile's worst paths need more than sizing.
set eco_repair_setup none
# Sign-off's extraction and this stage's differ by a few picoseconds, and the sign-off tool's
# notes on closing (ASAP7, at 20,000 cells and more) report hold inside a block 4 to 6 ps
# worse in flat timing than alone, so hold is repaired to a margin above the clock stage's. Buffers at that margin came to 2,907 for 14 failing endpoints (R33) and
# their route stopped on DRT-1231, so hold is repaired by slower threshold-voltage twins,
# which keep every wire.
set eco_hold_margin 10
# A third round slowed 3 cells and a fourth none (R35), at about 9 minutes a round.
set eco_hold_vt_rounds 2
set eco_hold_rounds 0
set eco_repair_hold none
# The tile is mostly LVT, and its failing paths run through the winner-select OR tree, so
# their cells are swapped to SLVT first, a round at a time.
set eco_vt_swap_rounds 3
set eco_vt_swap_limit 4000
