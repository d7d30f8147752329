# units: ps and fF

# clocks at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name tm_clk -period 10000 [get_ports tm_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk_core tm_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core tm_clk}]

# scan_en is high while shifting, so every scan flop takes its scan input and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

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

# chains 0 to 65 run on clk_core and chains 66 and 67 on tm_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 66} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}

# tm_clk: cell bus and its chains
set cellbus_inputs [get_ports {cb_in_valid cb_in_data[*] scan_in[66] scan_in[67]}]
set cellbus_outputs [get_ports {cb_out_valid cb_out_data[*] scan_out[66] scan_out[67]}]
set_input_delay {*}$cellbus_outside -max 2000 $cellbus_inputs
set_input_delay {*}$cellbus_outside -min 0 $cellbus_inputs
set_output_delay {*}$cellbus_outside -max 2000 $cellbus_outputs
set_output_delay {*}$cellbus_outside -min 0 $cellbus_outputs

# clk_core: every other port but the resets
set core_inputs [get_ports {ing*_desc[*] ing*_valid[*] ing*_tx_ready tmd*_credit[*] tmd*_rx_ready egs_* rl_load[*] ucr_* quadrant_id[*] scan_en}]
set core_outputs [get_ports {ing*_credit[*] ing*_rx_ready tmd*_desc[*] tmd*_valid[*] tmd*_tx_ready}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# asynchronous resets
# The input delays only anchor the resets to their domains. rst_core_n and tm_rst_n have
# no clock and enter two-flop synchronizers, so each is bounded from its port to the
# first flop instead of being timed against a clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock tm_clk 0 [get_ports tm_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_core_n tm_rst_n}]
# the synchronizers resolve the arrival time of an asynchronous reset, so it has no hold requirement
set_false_path -hold -from [get_ports {rst_core_n tm_rst_n}]
