# Setup repair over every failing endpoint, in a session of its own on the placed level, where
# the level asks for it with place_repair_all {TNS percentage, passes}. It runs after the
# placement session's repair of the worst paths and its legalization.
# Its run time varies from run to run: on placements that read alike before it, runs took from
# under four minutes to more than 18 (R28). -verbose prints every tenth iteration, so that a
# slow run shows its progress, and the make rule stops the session after 30 minutes. The
# resizer's -max_iterations is not used: at its limit the resizer aborted (R28).
source flow/lib/open.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl

if {![info exists place_repair_all] || $place_repair_all eq ""} {
  puts "place_repair: not asked for by $level"
  exit 0
}
lassign $place_repair_all tns_percent passes
# the placement session's figures, kept beside the final ones
file copy -force $report_dir/3_place.summary.txt $report_dir/3_place.worst.summary.txt

read_libraries $slow_corner
read_db $build_dir/3_place.odb
read_constraints $func_sdc
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $lowest_signal_layer-$max_routing_layer -clock $lowest_signal_layer-$max_routing_layer
estimate_parasitics -placement

# The clock gates stay as they are, since sizing them is the clock tree's work.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates
set start [clock seconds]
repair_timing -setup -repair_tns $tns_percent -max_passes $passes -skip_last_gasp -verbose
puts "place_repair: [expr {[clock seconds] - $start}] s"
unset_dont_touch $clock_gates

detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $report_dir/3_place.placement.txt]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations, see $report_dir/3_place.placement.txt"
}
estimate_parasitics -placement

connect_supplies
check_supplies 0
check_constraints $report_dir/3_place.func.check.txt
report_stage 3_place $clocks

write_stage 3_place
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
