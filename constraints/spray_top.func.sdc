# units: ps and fF

# clocks
# The two clocks are asynchronous and no signal crosses between them, so no clock group is set.
create_clock -name clk_core -period 840 [get_ports clk_core]
create_clock -name tm_clk -period 909 [get_ports tm_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk_core tm_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core tm_clk}]

# scan_en is low in functional mode, so every scan flop takes its data input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# reserved descriptor bits
# Bits 127 to 123 of each lane's stamped descriptor are reserved and tied low inside the tile,
# and the tile's timing view has no arc to them, so the constant is stated at its pins.
set reserved_bits {}
foreach tile {0 1 2 3 4 5 6 7} {
  foreach bit {123 124 125 126 127 251 252 253 254 255} {
    lappend reserved_bits u_tile$tile/tmd_desc\[$bit\]
  }
}
set_case_analysis 0 [get_pins $reserved_bits]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# design rules
# The kit's cells limit slew to 320 ps, and the limit is stated for the whole design so
# that it also holds at the pins of hardened blocks, whose views carry none.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cellbus_outside [at_mean_arrival tm_clk]

# clk_core: descriptor links of the eight tiles
set_input_delay {*}$core_outside -max 380 [get_ports {ing*_desc[*] ing*_valid[*]}]
set_input_delay {*}$core_outside -max 420 [get_ports {ing*_tx_ready tmd*_credit[*] tmd*_rx_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ing*_desc[*] ing*_valid[*] ing*_tx_ready tmd*_credit[*] tmd*_rx_ready}]
set_output_delay {*}$core_outside -max 420 [get_ports {ing*_credit[*] ing*_rx_ready tmd*_desc[*] tmd*_valid[*] tmd*_tx_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing*_credit[*] ing*_rx_ready tmd*_desc[*] tmd*_valid[*] tmd*_tx_ready}]

# clk_core: egress state, remote loads, uplink credit returns and the quadrant strap
set_input_delay {*}$core_outside -max 460 [get_ports {egs_occupancy[*] egs_credit[*] rl_load[*] quadrant_id[*]}]
set_input_delay {*}$core_outside -max 420 [get_ports {ucr_valid[*] ucr_uplink[*] ucr_bytes[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {egs_occupancy[*] egs_credit[*] rl_load[*] quadrant_id[*] ucr_valid[*] ucr_uplink[*] ucr_bytes[*]}]

# tm_clk: cell bus
set_input_delay {*}$cellbus_outside -max 360 [get_ports {cb_in_valid cb_in_data[*]}]
set_input_delay {*}$cellbus_outside -min 0 [get_ports {cb_in_valid cb_in_data[*]}]
set_output_delay {*}$cellbus_outside -max 360 [get_ports {cb_out_valid cb_out_data[*]}]
set_output_delay {*}$cellbus_outside -min 0 [get_ports {cb_out_valid cb_out_data[*]}]

# scan ports
# Only shift uses them, so they are bounded only to give every port a budget. The inputs take
# the north inputs' 460 ps. The outputs take 200 ps, because the top's own clk_core registers
# lie in the north band and beside the tile rows, and a chain of them ends at least 187 um
# from the south edge, where the scan outputs are.
# chains 0 to 65 run on clk_core and chains 66 and 67 on tm_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 66} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 460 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cellbus_outside -max 460 [get_ports {scan_in[66] scan_in[67]}]
set_input_delay {*}$cellbus_outside -min 0 [get_ports {scan_in[66] scan_in[67]}]
set_output_delay {*}$cellbus_outside -max 200 [get_ports {scan_out[66] scan_out[67]}]
set_output_delay {*}$cellbus_outside -min 0 [get_ports {scan_out[66] scan_out[67]}]

# tile chains
# scan_en is 0 in this mode, so no tile flop takes its scan input, and the tiles' scan
# outputs are read only while shifting. The tile's view keeps the setup arcs of its scan
# pins whatever scan_en is, and the top's 460 ps and the tile's 480 ps leave no time for a
# wire from the edge to a tile row, so chains 0 to 63 are cut for setup here. Mode shift
# times them, and their hold checks stay.
set tile_scan_in {}
set tile_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend tile_scan_in scan_in\[$chain\]
  lappend tile_scan_out scan_out\[$chain\]
}
set_false_path -setup -from [get_ports $tile_scan_in]
set_false_path -setup -to [get_ports $tile_scan_out]

# asynchronous resets
# The input delays only anchor the resets to their domains. rst_core_n and tm_rst_n have
# no clock and enter two-flop synchronizers, so each is bounded from its port to the
# first flop instead of being timed against a clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock tm_clk 0 [get_ports tm_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_core_n tm_rst_n}]
# the synchronizers resolve the arrival time of an asynchronous reset, so it has no hold requirement
set_false_path -hold -from [get_ports {rst_core_n tm_rst_n}]
