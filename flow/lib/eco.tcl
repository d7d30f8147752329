source flow/lib/open.tcl
source flow/lib/names.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl
source flow/lib/hold.tcl

set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}

read_libraries_corners [list $slow_corner $fast_corner]
read_db $build_dir/5_route.odb
# as the extraction session did, so that the SPEF's names match
rename_nets_like_instances
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $lowest_signal_layer-$max_routing_layer -clock $clock_layers

source flow/lib/extracted.tcl

time_extracted $build_dir/5_route.spef
report_eco 5_2_eco_before

# placement and masters before the changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Registers and clock gates keep their threshold voltage: their twins' clock pins differ in
# capacitance, so a swap moves the clock tree's arrivals. On the tile (R35), 2,094 register swaps
# moved the extracted arrivals by up to 23 ps, which timing in the stage's own session did not
# show (worst hold at FF -0.0 ps there, -20.9 ps on the written database's extraction).
set eco_register_pattern {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}

# Every cell on a failing setup path that has a faster threshold-voltage twin is swapped to it.
# The twins share outline and pins, so the swap needs no new wires.
proc vt_swap_round {limit} {
  global physical_dont_use_patterns
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp $::eco_register_pattern $master]} continue
      if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} continue
      set barred 0
      foreach pattern $physical_dont_use_patterns {
        if {[string match $pattern $twin]} {
          set barred 1
        }
      }
      if {$barred || ![llength [get_lib_cells -quiet */$twin]]} continue
      dict set cells [get_full_name $cell] $twin
    }
  }
  set swapped 0
  dict for {name twin} $cells {
    if {$swapped >= $limit} break
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr swapped
  }
  puts "vt swap: [llength $paths] failing endpoints, $swapped cells swapped"
  return $swapped
}

# Every hold path under the margin has up to two of its cells swapped to the slower
# threshold-voltage twin (SLVT to LVT, LVT to RVT), nearest the endpoint first, where the
# cell's output keeps the setup reserve. The capture register is left alone. Like the swaps
# for setup, this needs no new wires.
proc hold_vt_round {margin setup_reserve per_path} {
  global physical_dont_use_patterns
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  set paths {}
  foreach path_end $path_ends {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend paths $pins
  }
  set cells [dict create]
  set unrepaired 0
  foreach pins $paths {
    set found 0
    foreach pin [lreverse [lrange $pins 0 end-1]] {
      if {$found >= $per_path} break
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $cells $name]} {
        incr found
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp $::eco_register_pattern $master]} continue
      if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] == 0
          && [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] == 0} continue
      set barred 0
      foreach pattern $physical_dont_use_patterns {
        if {[string match $pattern $twin]} {
          set barred 1
        }
      }
      if {$barred || ![llength [get_lib_cells -quiet */$twin]]} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_reserve} continue
      dict set cells $name [list $cell $twin]
      incr found
    }
    if {$found == 0} {
      incr unrepaired
    }
  }
  dict for {name entry} $cells {
    lassign $entry cell twin
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  }
  puts "hold vt swap: [llength $paths] endpoints under $margin ps, [dict size $cells] cells slowed,\
    $unrepaired without a cell to slow"
  return [dict size $cells]
}

proc report_worst {label} {
  puts [format "eco: %s: setup %.1f ps (SS), hold %.1f ps (FF), setup TNS %.1f ps" $label \
    [worst_slack -corner $::slow_corner -max] [worst_slack -corner $::fast_corner -min] \
    [total_negative_slack -max]]
}

# repairs on extracted wires
source flow/$level/eco.tcl

# A swap between threshold voltages keeps the cell's outline and pins.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# legalize the new and resized cells only
# Every other cell, a swapped one included, is held where it is, so that the router keeps its
# wires. Where the held cells leave no room, every cell may move.
proc legalize_changed {} {
  global before block place_max_displacement report_dir
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $place_max_displacement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalization with the other cells held failed ($message), so every cell may move"
    detailed_placement -max_displacement $place_max_displacement
  }
  set violations [check_placement -verbose -report_file_name $report_dir/5_2_eco.placement.txt]
  if {$violations ne "" && $violations != 0} {
    error "$violations placement violations, see $report_dir/5_2_eco.placement.txt"
  }
}

# The global router's incremental mode routes again every net at a changed cell when it ends,
# and removes that net's detailed wires, a threshold-voltage swap included: on the tile (R35)
# 7,575 nets of swapped cells were left without wires, and on the top (R34) the mode's maze
# routing ran 35 minutes without an end on the nets of 4,147 swaps and 5,949 new cells. So the
# swaps are made outside it, and it is opened once for the taps' balance and the slew repair,
# and once for the setup and hold repairs, each only when it has work.
# the global router's layer adjustments of the global-route stage
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set eco_route 0
if {[llength $eco_clock_taps] || $eco_repair_design} {
  set eco_route 1
  global_route -start_incremental
  if {[llength $eco_clock_taps]} {
    source flow/lib/clock_balance.tcl
    balance_clock_taps $eco_clock_taps $eco_clock_delay_masters $build_dir/5_route.spef \
      $report_dir/5_2_eco.taps.txt
  }
  if {$eco_repair_design} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  legalize_changed
  global_route -end_incremental -congestion_report_file $report_dir/5_2_eco.congestion_clock.rpt
  time_extracted $build_dir/5_route.spef
  report_worst "after the taps' balance and the slew repair"
}

set swaps 0
for {set round 0} {$round < $eco_vt_swap_rounds} {incr round} {
  set swapped [vt_swap_round $eco_vt_swap_limit]
  if {$swapped == 0} break
  incr swaps $swapped
}
# the resizer's estimates are made again after swaps of its own, and the wires read back
if {$swaps > 0} {
  time_extracted $build_dir/5_route.spef
  report_worst "after $swaps swaps for setup"
}
for {set round 0} {$round < $eco_hold_vt_rounds} {incr round} {
  if {[hold_vt_round $eco_hold_margin $hold_setup_reserve 2] == 0} break
  time_extracted $build_dir/5_route.spef
  report_worst "after hold swap round [expr {$round + 1}]"
}

set repair_window [expr {$eco_repair_setup ne "none" || $eco_hold_rounds > 0 || $eco_repair_hold ne "none"}]
if {$repair_window} {
  set eco_route 1
  global_route -start_incremental
  if {$eco_repair_setup ne "none"} {
    repair_timing -setup -skip_last_gasp {*}$eco_repair_setup
  }
  if {$eco_hold_rounds > 0} {
    repair_hold_rounds $eco_hold_margin $hold_buffer $hold_setup_reserve $eco_hold_rounds
  } elseif {$eco_repair_hold ne "none"} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_hold
  }
  legalize_changed
}

# the wires of every net at a new, resized or moved cell are routed again
# A swap between threshold voltages keeps the cell's outline and pins, so its wires stay.
set changed 0
set changed_insts {}
set swapped 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_location eq [$inst getLocation] && [footprint $old_master] eq [footprint $master]} {
      if {$old_master ne $master} {
        incr swapped
      }
      continue
    }
  }
  incr changed
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# The router checks pin access again beside every new or moved cell, and on the tile it found
# an abutting scan flop's input without an access point (DRT-1231), so the cells that touch a
# changed cell have their nets routed again too.
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set bucket [expr {40 * $site}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    dict lappend rows [$box yMin],$x $inst
  }
}
set neighbours 0
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $site}]
  set x_high [expr {[$box xMax] + $site}]
  for {set x [expr {$x_low / $bucket}]} {$x <= $x_high / $bucket} {incr x} {
    if {![dict exists $rows [$box yMin],$x]} continue
    foreach other [dict get $rows [$box yMin],$x] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "eco: $neighbours nets of abutting cells routed again too"

set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $swapped cells swapped in threshold voltage, $changed new, resized or moved, [dict size $nets] nets, $destroyed wires removed"
if {$repair_window} {
  global_route -end_incremental -congestion_report_file $report_dir/5_2_eco.congestion.rpt
}
if {!$eco_route && [dict size $nets] > 0} {
  error "[dict size $nets] nets changed with no cell to be added or resized"
}
connect_supplies

# detailed routing of the changed nets
# A pin that the router still finds without an access point has its cell's nets' wires
# removed, and the route runs again, up to three times.
# Without the incremental global route, every wire stands and the router is not run.
set_thread_count $route_threads
for {set attempt 1} {$eco_route} {incr attempt} {
  set failed [catch {detailed_route -output_drc $report_dir/5_2_eco.drc.rpt -save_guide_updates \
    -verbose 1 -droute_end_iter 16} message]
  if {!$failed} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![info exists ::env(ECO_LOG)]} {
    error "detailed route: $message"
  }
  set channel [open $::env(ECO_LOG)]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set removed 0
  foreach {-> pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route: no cell for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
  }
  puts "eco: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, $removed more wires removed"
}
set_thread_count 4
write_stage 5_2_eco
# The result is extracted and timed from the written database in sessions of their own
# (flow/lib/extract.tcl and flow/lib/eco_report.tcl), as sign-off extracts it.
