# units: ps and fF

# clk_core
create_clock -name clk_core -period 840 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_en is low in functional mode, so every scan flop takes its data input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The timing views of the tile are written without drivers, because a driving cell on the
# clock port would add its delay to every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# design rules
# The kit's cells limit slew to 320 ps, and the limit is stated for the whole design so
# that it also holds at the pins of hardened blocks, whose views carry none.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# descriptor edge: the top's port buffer and wire take 40 ps of the top's budgets
set_input_delay {*}$outside -max 420 [get_ports {ing_desc[*] ing_valid[*]}]
set_input_delay {*}$outside -max 460 [get_ports {ing_tx_ready tmd_credit[*] tmd_rx_ready}]
set_input_delay {*}$outside -min 0 [get_ports {ing_desc[*] ing_valid[*] ing_tx_ready tmd_credit[*] tmd_rx_ready}]
set_output_delay {*}$outside -max 460 [get_ports {ing_credit[*] ing_rx_ready tmd_desc[*] tmd_valid[*] tmd_tx_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ing_credit[*] ing_rx_ready tmd_desc[*] tmd_valid[*] tmd_tx_ready}]

# spine edge: loads, credit returns, reset and straps from the top's registers
set_input_delay {*}$outside -max 480 [get_ports {bc_load[*] cr_valid[*] cr_uplink[*] cr_bytes[*] tile_id[*] quadrant_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bc_load[*] cr_valid[*] cr_uplink[*] cr_bytes[*] tile_id[*] quadrant_id[*]}]

# The reset comes from the top's row register beside the tile and fans out across the whole
# tile to the link registers on the far edge, so it is given an earlier arrival.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, bounded although only shift uses them
# The scan input reaches only the first flop of its chain, and in func it comes straight from
# a top port, whose func constraints cut the tile chains for setup. Its bound leaves room for
# the hold buffers of the chain heads: at 700 ps, R29's heads had 11.9 ps of setup slack at SS,
# too little for the hold rounds, and missed hold by 22.3 ps.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
