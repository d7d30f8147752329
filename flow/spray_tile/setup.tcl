set top_module spray_tile
set rtl_files [concat rtl/spray_pkg.sv rtl/spray_seed_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv \
  [lsort [glob -nocomplain rtl/tile_*.sv]] rtl/spray_tile.sv]
set black_boxes {}
set macro_lefs {}
set macro_liberty {}

# synthesis
set synth_vts {RVT LVT}
set abc_driver BUFx4_ASAP7_75t_R
set abc_load 4
# Slang flattens the design unless told otherwise, and then the modules that carry
# keep_hierarchy (the search, the candidates, the update and the sums) are mapped with the rest
# of the tile, whose longest path lets area recovery deepen the loop.
set synth_keep_hierarchy 1
# No delay target, so that each kept block is mapped for its least depth. The mapper sees no
# wires, and a target of one period let it relax every block to ripple carries and x1 chains.
# The rest of the tile is deeper than the period in the mapper's model and maps the same.
set abc_delay_target {}

# constraints
set func_sdc constraints/spray_tile.func.sdc
set shift_sdc constraints/spray_tile.shift.sdc
set clocks {clk_core}

# floorplan
set scan_enable_port scan_en
set power_grid block_grid

# The scan enable's nets drive at most 24 sinks each (split_enable_nets), placed after the
# electrical repair of placement.
set enable_max_loads 24
set enable_split_cell BUFx4f_ASAP7_75t_R

# Scan flops in LVT: the loop's registers start and end every failing path, and the RVT scan
# flop's clock-to-output (94 ps at SS) and setup time (34 ps, 73 ps behind a slow wire) take a
# sixth of the period. With LVT flops the placed tile of R28 read -60.7 ps in place of -75.0 ps
# before any new repair (R29).
set scan_master SDFHx1_ASAP7_75t_L

# routing layers
# M1 carries the rails, and signals route from M2 up to the level's top layer
set lowest_signal_layer M2
set max_routing_layer M6

# placement
# eight chains of clk_core, each from scan_in[k] to scan_out[k]
set scan_chains {clk_core {
  {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
  {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]}
}}
set place_density 0.62
set place_max_displacement {500 100}
# Timing-driven global placement, with its resizing kept virtual: the placer weights the nets
# of the failing paths and the netlist stays as synthesized. Kept, the resizing on every pass
# had taken half an hour and a sixth more area on the tile (R03). With LVT scan flops (R29),
# the first repair then read -112.7 ps in place of -135.1 ps, and after the repair over every
# endpoint the worst path between registers read -18.6 ps in place of -60.6 ps.
set place_timing_driven 1
set place_timing_driven_args {-keep_resize_below_overflow 0}
# Setup repair at placement works on the worst endpoint for at most 1,000 passes, which took
# about six minutes on the tile.
set place_repair_tns 0
set place_repair_passes 1000
# Then, in a session of its own on the placed tile, every failing endpoint for up to 2,000
# passes, since the 64 uplinks fail alike and the first repair leaves the other 63 uplinks'
# drivers as synthesized (R27, R28).
set place_repair_all {100 2000}

# views for the top
set view_source 6_final

# clock tree and repair
# The platform's clock wire estimate is for the thin layers, and the tree is routed on M5.
set clock_wire_rc {-layer M5}
# Clock nets route from M4 up, above the pin-access layers.
set clock_layers M4-M6
# After the tree, R29's failing register paths launched a mean 48 ps later than they captured.
# Registers that fail setup and have at least 35 ps after them are clocked one SLVT buffer
# later, which took R29's clock stage from -55.2 to -36.6 ps, TNS -22.2 to -11.1 ns, in a
# round (scratch).
set useful_skew_rounds 1
set useful_skew {BUFx4_ASAP7_75t_SL 25 10}
set hold_margin 5
# Hold is repaired in rounds, each buffering every endpoint under the margin at once, in place
# of the resizer's repair. That had not finished after 3 h 20 min (R21), nor after 15 minutes
# on the last 11 endpoints that the rounds left, since it times the tile again after every buffer.
set hold_rounds 8
# Setup repair after the tree ran 35 minutes on the worst endpoint alone with both corners
# loaded, without a result, so the tile repairs setup at placement and global route only.
set cts_repair_setup none
set cts_repair_hold {-max_buffer_percent 20}

# routing
set route_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15}
# Setup repair of the worst endpoint with global-route wires, 20 passes: on R30's tile it took
# -86.2 to -60.1 ps in about ten minutes (scratch). Later passes, on the in-flight loop, each
# took minutes.
set route_repair_setup {-repair_tns 0 -max_passes 20 -skip_buffer_removal}
set route_slew_margin 20
