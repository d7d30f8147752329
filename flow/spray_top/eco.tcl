# repairs on the routed top, timed on its extracted wires
# The clock stage balances its taps on estimated wires, and the routed trunk departs from the
# estimate: R32's tiles came late, R34's taps spread over 47 ps at SS and 141 ps at FF, the
# tiles' taps latest at FF. flow/lib/clock_balance.tcl balances the taps again on extracted
# wires, but with the balance and a slew and setup repair in R34 (69 cells new, resized or
# moved), the router ended at 811 violations from its third pass on (410 shorts and 245
# spacing, on M1 to M5 along the spine), where the routed top had none; the cause is not yet
# found. Until it is, only threshold voltages change here, so that the routed wires stand.
set eco_clock_taps {}
# The taps for a balance:
# {clk_core_tap_north clk_core_tap_tile0 clk_core_tap_tile4 clk_core_tap_row0 clk_core_tap_tile1
#  clk_core_tap_tile5 clk_core_tap_row1 clk_core_tap_tile2 clk_core_tap_tile6 clk_core_tap_row2
#  clk_core_tap_tile3 clk_core_tap_tile7} {tm_clk_tap_north tm_clk_tap_south}
set eco_clock_delay_masters {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set eco_repair_design 0
set eco_vt_swap_rounds 3
set eco_vt_swap_limit 2000
set eco_repair_setup none
# Hold is repaired by slower twins only. Hold buffers after the balance, with the swaps' nets
# (5,949 cells new, resized or moved), kept the global router's incremental mode 35 minutes
# without an end (R34).
set eco_hold_margin 10
set eco_hold_vt_rounds 2
set eco_hold_rounds 0
set eco_repair_hold none
