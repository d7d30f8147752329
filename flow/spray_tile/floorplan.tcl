source flow/lib/pins.tcl

# core size
# The scan netlist's cell area grows by up to a fifth through the clock tree and repair,
# and the tile is meant to route at 56% utilization.
set scan_area [cell_area]
set core_area [expr {$scan_area * 1.2 / 0.56}]

# Four tiles stand in a column with three 10 um channels and 30 um of bands, and two
# columns, two 4 um strips and an 80 um spine make the top's width. A top of 0.8 wide
# to 1 high then needs a tile width of 1.6 times its height less 20 um.
set core_height [expr {(20.0 + sqrt(400.0 + 6.4 * $core_area)) / 3.2}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# margin of four rows, twenty sites, between core and die for pins and the grid's ends
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "tile core %.2f x %.2f um (%.0f um2) from a scan netlist of %.0f um2, die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $scan_area $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# descriptor edge, west
# The 460 pins fit the short edge at about 0.36 um a pin on each of M4 and M6.
set descriptor_pins [descriptor_edge_pins ing tmd]
place_edge_pins $descriptor_pins west {M4 M6} $margin [expr {$margin + $core_height}]

# spine edge, east
# Scan inputs lie at the north end and scan outputs at the south end, as the top's
# chains run, and the clock pin sits in the middle of the load broadcast.
set load_pins [bus_bits bc_load 0 255]
set spine_pins [concat scan_en [bus_bits scan_in 0 7] [bus_bits tile_id 0 2] [bus_bits quadrant_id 0 1] rst_n \
  [bus_bits cr_valid 0 1] [bus_bits cr_uplink 0 11] [bus_bits cr_bytes 0 27] \
  [lrange $load_pins 0 127] clk_core [lrange $load_pins 128 255] [bus_bits scan_out 0 7]]
place_edge_pins $spine_pins east {M4 M6} $margin [expr {$margin + $core_height}]

check_pins_placed
