# repairs on the routed top, timed on its extracted wires
# The trunk's extracted wires make the tiles' clock pins later than the clock stage's estimate,
# so the tiles' inputs miss hold there and are repaired here (R32).
set eco_repair_design 1
set eco_vt_swap_rounds 3
set eco_vt_swap_limit 2000
set eco_repair_setup {-repair_tns 0 -max_passes 20 -skip_buffer_removal}
set eco_hold_margin 10
set eco_hold_vt_rounds 0
set eco_hold_rounds 0
set eco_repair_hold {-max_buffer_percent 60}
