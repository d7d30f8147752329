source flow/lib/open.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl
source flow/lib/hold.tcl

read_libraries_corners [list $slow_corner $fast_corner]
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use

# global routing
# M2 and M3 carry the pin access and the short nets, so they keep more room in reserve.
set_routing_layers -signal $lowest_signal_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_grt.congestion.rpt \
  -guide_file $build_dir/route.guide
estimate_parasitics -global_routing

# The port budgets' reference registers are chosen again with the routed clock wires, as in the
# clock stage. Chosen by cell delays alone, the top's tm_clk inputs counted from stage 1's free
# valid register, 308 ps before the register nearest the mean (R26).
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
report_stage 5_1_grt $clocks

# repair with global-route wires, then legalize the changes
# Extracted wires load the drivers more than the global-route estimates, so slew is repaired
# with a margin. Without it the routed tile had 1,875 pins over the limit at sign-off.
repair_design -slew_margin $route_slew_margin
if {$route_repair_setup ne "none"} {
  repair_timing -setup -skip_last_gasp {*}$route_repair_setup
  # The repair's cells are legalized and the design is routed again, so that every net that
  # it changed has its guides.
  detailed_placement -max_displacement $place_max_displacement
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_grt.congestion.rpt \
    -guide_file $build_dir/route.guide
  estimate_parasitics -global_routing
}
# The hold rounds judge hold on placement estimates, because with global-route parasitics every
# buffer they insert routes its nets again (a first round ran 25 minutes without finishing).
# The clock nets take the clock stage's wire estimate. With the platform's, a round found 3,554
# endpoints that the clock stage had left at 3.
if {$hold_rounds > 0} {
  set_wire_rc -clock {*}$clock_wire_rc
  estimate_parasitics -placement
  global_route -start_incremental
  repair_hold_rounds $hold_margin $hold_buffer $hold_setup_reserve $hold_rounds
  detailed_placement -max_displacement $place_max_displacement
  check_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_incremental.congestion.rpt \
    -guide_file $build_dir/route.guide
} else {
  if {![info exists route_repair_hold] || $route_repair_hold ne "none"} {
    repair_timing -hold -hold_margin $hold_margin {*}$cts_repair_hold
  }
  detailed_placement -max_displacement $place_max_displacement
  check_placement
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_incremental.congestion.rpt \
    -guide_file $build_dir/route.guide
}
estimate_parasitics -global_routing
report_stage 5_1_grt_repaired $clocks
write_stage 5_1_grt
