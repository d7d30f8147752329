source flow/lib/open.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl

read_libraries $slow_corner
read_db $build_dir/2_floorplan.odb
read_constraints $func_sdc
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $lowest_signal_layer-$max_routing_layer -clock $lowest_signal_layer-$max_routing_layer

# port buffers, then global placement
buffer_ports
if {$place_timing_driven} {
  set timing_driven_args {}
  if {[info exists place_timing_driven_args]} {
    set timing_driven_args $place_timing_driven_args
  }
  global_placement -timing_driven {*}$timing_driven_args -density $place_density
} else {
  global_placement -density $place_density
}

# a tie cell beside each load
# Synthesis makes one tie cell for each constant, and at the top its net reached the tile_id
# pins of every tile (1.06 ns of slew at sign-off, R18).
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

# scan chains by location
dict for {domain chains} $scan_chains {
  stitch_chains $domain $chains
}
buffer_enable_port $scan_enable_port
write_stage 3_1_global_place
estimate_parasitics -placement

# Cells that the floorplan placed and fixed are released to the legalizer once global placement
# is done, because repair may size one up over its neighbours (a port buffer to BUFx12f, and
# flops in the cell bus's rows to SDFHx2).
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# electrical repair and, where the level asks for it, setup repair of the worst paths
# The scan enable is held at 0 by the constraints, and the resizer leaves a constant net as it
# is, so it is freed for the electrical repair, which buffers its 10,600 loads on the tile.
# Left unbuffered, every flop that setup repair resizes changes the load of one net with
# 10,600 pins, whose wire estimate is then made again; on such a placement the repair over
# every endpoint once printed no pass in 30 minutes, with stack samples in that estimate.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
if {[info exists enable_max_loads]} {
  split_enable_nets $scan_enable_port $enable_max_loads $enable_split_cell
  estimate_parasitics -placement
  repair_design
}
set_case_analysis 0 [get_ports $scan_enable_port]
if {$place_repair_tns ne ""} {
  set limits {}
  if {[info exists place_repair_passes]} {
    set limits [list -max_passes $place_repair_passes]
  }
  repair_timing -setup -repair_tns $place_repair_tns {*}$limits -skip_last_gasp
}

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
