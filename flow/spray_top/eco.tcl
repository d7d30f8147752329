# repairs on the routed top, timed on its extracted wires
# The clock stage balances its taps on estimated wires, and the routed trunk departs from the
# estimate: R32's tiles came late, R34's last tile row early. The taps of each clock are
# balanced again here on extracted wires before the other repairs (flow/lib/clock_balance.tcl),
# with the clock stage's delay masters (flow/spray_top/clock.tcl).
set eco_clock_taps {
  {clk_core_tap_north clk_core_tap_tile0 clk_core_tap_tile4 clk_core_tap_row0 clk_core_tap_tile1
   clk_core_tap_tile5 clk_core_tap_row1 clk_core_tap_tile2 clk_core_tap_tile6 clk_core_tap_row2
   clk_core_tap_tile3 clk_core_tap_tile7}
  {tm_clk_tap_north tm_clk_tap_south}
}
set eco_clock_delay_masters {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set eco_repair_design 1
set eco_vt_swap_rounds 3
set eco_vt_swap_limit 2000
set eco_repair_setup {-repair_tns 0 -max_passes 20 -skip_buffer_removal}
# Hold is not repaired here yet: with the tiles' taps late at FF against the registers' (the
# trunk's delay scales less between corners than the registers' branches), hold after the
# taps' balance was -53.6 ps at FF, and with repair_timing's hold buffers and the swaps' nets
# (5,949 cells new, resized or moved) the global router's incremental mode ran 35 minutes
# without an end (R34).
set eco_hold_margin 10
set eco_hold_vt_rounds 0
set eco_hold_rounds 0
set eco_repair_hold none
