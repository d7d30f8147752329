set top_module spray_top
set rtl_files [concat rtl/spray_pkg.sv rtl/spray_seed_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv \
  [lsort [glob -nocomplain rtl/tile_*.sv]] rtl/spray_tile.sv \
  [lsort [glob -nocomplain rtl/top_*.sv]] rtl/spray_top.sv]

# the tile is a hardened block, placed from its abstract and timed by its own views
set black_boxes {spray_tile}
set tile_views build/spray_tile/views
set macro_lefs [list $tile_views/spray_tile.lef]
set macro_liberty [dict create \
  SS [list $tile_views/spray_tile_SS.lib] \
  TT [list $tile_views/spray_tile_TT.lib] \
  FF [list $tile_views/spray_tile_FF.lib]]

# synthesis
set synth_vts {RVT LVT}
set abc_delay_target 840
set abc_driver BUFx4_ASAP7_75t_R
set abc_load 4

# constraints
set func_sdc constraints/spray_top.func.sdc
set shift_sdc constraints/spray_top.shift.sdc
set clocks {clk_core tm_clk}

# floorplan
set scan_enable_port scan_en
set power_grid top_grid

# routing layers
# M1 carries the rails, and signals route from M2 up to the level's top layer
set lowest_signal_layer M2
set max_routing_layer M7

# placement
# the top's own chains; chains 0 to 63 pass through the tiles in the RTL
set scan_chains {
  clk_core {{scan_in[64] scan_out[64]} {scan_in[65] scan_out[65]}}
  tm_clk {{scan_in[66] scan_out[66]} {scan_in[67] scan_out[67]}}
}
set place_density 0.60
set place_max_displacement {500 100}
# Timing-driven global placement added 60% to the wire length, most of it on the cell bus, and
# left stage 2 short by 200 ps, so placement is plain and setup is repaired after it.
set place_timing_driven 0
set place_repair_tns 100

# clock tree and repair
# Clock nets route from M4 up, above the pin-access layers.
set clock_layers M4-M7
set hold_margin 5
# Setup repair removes no buffers: after the tree it took out the load broadcast's repeaters to
# tile 3 and left one inverter driving eight tiles, -110 to -516 ps (R23).
set cts_repair_setup {-repair_tns 0 -max_passes 20 -skip_buffer_removal}
# Inputs meet their first registers a port buffer from the pin, while the registers' clocks
# come down the trunk, so hold repair at the top needs more buffers than the tile's.
set cts_repair_hold {-max_buffer_percent 60}

# routing
set route_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_repair_setup {-repair_tns 0 -max_passes 20 -skip_buffer_removal}
set route_slew_margin 20
# Hold is repaired at the clock tree only. With global-route wires the repair routes again
# after every buffer, and on the top it had not finished its first pass after 30 minutes.
set route_repair_hold none
