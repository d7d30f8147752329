# clock tree of clk_core
# SLVT buffers: built on the placed tile of R28 at SS, the tree with LVT buffers had
# latencies of 336 to 435 ps and the placement's setup went from -75.0 to -118.7 ps; with
# SLVT buffers of the same sizes, 303 to 382 ps and -111.7 ps, for about 1,400 SLVT cells (R29).
# Larger clusters on BUFx16f and BUFx24 leaves halved the buffers but read -130.8 ps.
set_wire_rc -clock {*}$clock_wire_rc
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable
