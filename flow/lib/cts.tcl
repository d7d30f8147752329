source flow/lib/open.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl
source flow/lib/hold.tcl

read_libraries_corners [list $slow_corner $fast_corner]
read_db $build_dir/3_place.odb
read_constraints $func_sdc
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $lowest_signal_layer-$max_routing_layer -clock $clock_layers

# clock trees, from the level's own script
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# The port budgets count from the register whose clock arrives nearest the mean, which the
# constraints find only once the tree and its wires exist, so they are read again after the
# estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc

# The scan enable is left free here, so that the shift paths from flop to flop get hold
# repair with the functional ones. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports $scan_enable_port]

# useful skew, ahead of repair
if {$useful_skew_rounds > 0} {
  source flow/lib/useful_skew.tcl
  for {set round 0} {$round < $useful_skew_rounds} {incr round} {
    useful_skew_round {*}$useful_skew
    estimate_parasitics -placement
  }
  read_constraints $func_sdc
  unset_case_analysis [get_ports $scan_enable_port]
}

report_clock_skew -digits 1 > $report_dir/4_cts.skew.txt
report_clock_latency -digits 1 > $report_dir/4_cts.latency.txt

# setup, then hold at both corners
repair_design
if {$cts_repair_setup ne "none"} {
  repair_timing -setup -skip_last_gasp {*}$cts_repair_setup
}
detailed_placement -max_displacement $place_max_displacement
estimate_parasitics -placement
# The rounds run again after legalization, which moves some of their buffers.
if {$hold_rounds > 0} {
  repair_hold_rounds $hold_margin $hold_buffer $hold_setup_reserve $hold_rounds
  detailed_placement -max_displacement $place_max_displacement
  estimate_parasitics -placement
  repair_hold_rounds $hold_margin $hold_buffer $hold_setup_reserve 2
} else {
  repair_timing -hold -hold_margin $hold_margin {*}$cts_repair_hold
}
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $report_dir/4_cts.placement.txt]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations, see $report_dir/4_cts.placement.txt"
}
estimate_parasitics -placement

connect_supplies
check_supplies 0
write_stage 4_cts
report_stage 4_cts $clocks
report_clock_skew -digits 1 >> $report_dir/4_cts.skew.txt
