# clock trees of clk_core and tm_clk
# Clock wires are estimated at 22.6 ohm and 0.24 fF a micron, as sign-off's extraction read the
# routed trunk between tile rows in R32 (3.6 kohm and 38 fF over about 160 um, beside the cell
# bus in the spine). R32's clock stage used 20.3 ohm and 0.090 fF, from R18's trunk, and so
# balanced the taps against a trunk 2.5 times lighter than the routed one: sign-off found the
# tiles' clock pins late at every corner, and since wire delay is the same at every corner while
# the registers' buffers speed up, hold missed at TT and FF by up to 135 ps at the tiles' inputs.
set_wire_rc -clock -resistance 0.0226 -capacitance 0.24

set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
# Trunk, taps and delay buffers are SLVT. The tile's own tree is 1.44 times slower at SS than
# at FF (R30's views: 272.2 and 188.6 ps), and the trunk's wire-bound stages about 1.35 times
# (R32), but the kit's tables give RVT BUFx2 a factor of 2.0 (20 ps input slew, light load), so
# that a balance made at SS with 18 such delay buffers left the tiles' registers about 100 ps
# after the top's at FF (R31). SLVT HB4xp67 and BUFx12 have factors of 1.7 and 1.6, and their
# shorter delays leave less to pad.
set trunk_master BUFx12_ASAP7_75t_SL
set tile_tap_master BUFx12_ASAP7_75t_SL
# Taps are padded with hold buffers of about 65 ps at SS first, then BUFx2 of about 20 ps.
set delay_masters {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# A buffer at a point, driven by the given net, on a new net of its own name. The stage's
# detailed placement legalizes it.
proc clock_buffer {name master x y input} {
  global clock_block clock_dbu
  set inst [odb::dbInst_create $clock_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $clock_dbu)}] [expr {round($y * $clock_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $clock_block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$y / double($::clock_dbu)}]
}

# Insertion delay of the tile, rising edge, midway between the min and max clock_tree_path
# arcs of its clock pin in the slow view. The port budgets on both sides of the tile's edge
# count from the mean arrival at the registers, and the midpoint stands in for that mean.
proc tile_insertion {} {
  global macro_liberty slow_corner
  set channel [open [lindex [dict get $macro_liberty $slow_corner] 0]]
  set text [read $channel]
  close $channel
  set pattern {pin\("clk_core"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  set delays {}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> delay]} {
      error "no $side clock-pin latency for clk_core in the tile's view"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# The registers and tile clock pins below a net, through buffers, inverters and clock gates.
# The tree builder's dummy loads drive nothing and are passed over.
proc clock_leaves {net} {
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "spray_tile" || [string match {SDF*} $ref] || [string match {DFF*} $ref]} {
      lappend leaves $pin
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] && $next ne "NULL"} {
        lappend leaves {*}[clock_leaves $next]
      }
    }
  }
  return $leaves
}

# Each tap's leaves, with the tile's own insertion delay at its clock pins, once the trees
# are built.
proc find_tap_leaves {taps} {
  global tap_leaves tile_delay
  foreach tap $taps {
    set leaves {}
    foreach pin [clock_leaves [get_nets $tap]] {
      set internal [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "spray_tile" ? $tile_delay : 0.0}]
      lappend leaves [list $pin $internal]
    }
    if {![llength $leaves]} {
      error "no clock leaves below $tap"
    }
    dict set tap_leaves $tap $leaves
  }
}

proc tap_latency {tap} {
  global tap_leaves
  set total 0.0
  foreach leaf [dict get $tap_leaves $tap] {
    lassign $leaf pin internal
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival + $internal}]
  }
  return [expr {$total / [llength [dict get $tap_leaves $tap]]}]
}

# Delay buffers go in front of a tap's buffer, beside it, one at a time, until its leaves are
# within 12 ps of the target. Each master in turn goes in while it stays below the target and
# 12 ps; one that passes that is taken out again and the next, finer master follows, whose last
# buffer stays if it leaves the tap nearer the target. The steps vary with the load, so each
# is measured.
proc delay_buffer {tap name master} {
  global clock_block clock_dbu
  set input [[$clock_block findInst $tap] findITerm A]
  lassign [$input getAvgXY] found x y
  set output [clock_buffer $name $master [expr {$x / double($clock_dbu)}] [expr {$y / double($clock_dbu)}] [$input getNet]]
  $input disconnect
  $input connect $output
}

proc undo_delay_buffer {tap name} {
  global clock_block
  set inst [$clock_block findInst $name]
  set input [[$clock_block findInst $tap] findITerm A]
  set output [$input getNet]
  set source [[$inst findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc pad_tap {tap target} {
  global delay_masters
  set added 0
  foreach master $delay_masters {
    set finest [expr {$master eq [lindex $delay_masters end]}]
    while {[set latency [tap_latency $tap]] < $target - 12.0} {
      delay_buffer $tap ${tap}_delay$added $master
      estimate_parasitics -placement
      set step [expr {[tap_latency $tap] - $latency}]
      if {$step < 5.0} {
        error "$master adds only $step ps at $tap"
      }
      set after [tap_latency $tap]
      if {$after > $target + 12.0} {
        # the finest master's last buffer stays if it leaves the tap nearer the target
        if {$finest && $after - $target < $target - $latency} {
          incr added
          break
        }
        undo_delay_buffer $tap ${tap}_delay$added
        estimate_parasitics -placement
        break
      }
      incr added
      if {$added > 60} {
        error "$tap is [expr {$target - [tap_latency $tap]}] ps early after $added delay buffers"
      }
    }
  }
  return $added
}

set tile_delay [tile_insertion]

# spine and tile rows
set spine_west 0.0
set spine_east 1e9
set tiles_top 0.0
set row_clock_y [lrepeat 4 0.0]
set tile_pins [lrepeat 4 {}]
foreach inst [$clock_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_tile([0-7])$} [$inst getName] -> index
  set box [$inst getBBox]
  set pin [$inst findITerm clk_core]
  set row [expr {$index % 4}]
  lset row_clock_y $row [iterm_y $pin]
  lset tile_pins $row [concat [lindex $tile_pins $row] [list $pin]]
  set tiles_top [expr {max($tiles_top, [$box yMax] / double($clock_dbu))}]
  if {$index < 4} {
    set spine_west [expr {max($spine_west, [$box xMax] / double($clock_dbu))}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin] / double($clock_dbu))}]
  }
}
set spine_x [expr {($spine_west + $spine_east) / 2}]
set die_top [expr {[[$clock_block getDieArea] yMax] / double($clock_dbu)}]

# clk_core trunk
# The root buffer stands under the port, and the trunk runs down the west half of the spine
# with a buffer at each tile row's clock pins and one midway between rows. Each row's trunk
# buffer drives a tap beside each of its two tiles' clock pins and one for the registers
# nearest to that row, and the north band's registers have a tap at the root. With one tap in
# the spine for both tiles of a row and no buffer between rows, the trunk's stages were
# wire-bound (70 ps of slew at each trunk buffer, 131 ps at the tile pins) and 1.33 times
# slower at SS than at FF, against 1.70 for the registers' branches, so that the tiles'
# registers came about 85 ps after the top's at FF (R32's clock stage). Registers are assigned by position, because
# the placer spreads the load merge and the broadcast registers down the spine and the
# channels.
set core_net [[$clock_block findBTerm clk_core] getNet]
set core_x [expr {$spine_x - 3.0}]
set north_registers {}
set row_registers [lrepeat 4 {}]
foreach iterm [clock_sinks_of $core_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set y [iterm_y $iterm]
  if {$y > $tiles_top} {
    lappend north_registers $iterm
    continue
  }
  set row 0
  foreach index {1 2 3} {
    if {abs($y - [lindex $row_clock_y $index]) < abs($y - [lindex $row_clock_y $row])} {
      set row $index
    }
  }
  lset row_registers $row [concat [lindex $row_registers $row] [list $iterm]]
}

set trunk [clock_buffer clk_core_root $trunk_master $core_x [expr {$die_top - 6.0}] $core_net]
set core_taps {}
set tile_taps {}
set tap [clock_buffer clk_core_tap_north $trunk_master [expr {$core_x - 4.0}] [expr {$die_top - 8.0}] $trunk]
move_sinks $north_registers $tap
lappend core_taps clk_core_tap_north
foreach row {0 1 2 3} {
  set y [lindex $row_clock_y $row]
  if {$row > 0} {
    set y_mid [expr {($y + [lindex $row_clock_y [expr {$row - 1}]]) / 2.0}]
    set trunk [clock_buffer clk_core_trunk_mid$row $trunk_master $core_x $y_mid $trunk]
  }
  set trunk [clock_buffer clk_core_trunk$row $trunk_master $core_x $y $trunk]
  foreach pin [lindex $tile_pins $row] {
    set inst [$pin getInst]
    regexp {u_tile([0-7])$} [$inst getName] -> index
    lassign [$pin getAvgXY] found px py
    set px [expr {$px / double($clock_dbu)}]
    set py [expr {$py / double($clock_dbu)}]
    set tx [expr {$index < 4 ? $px + 3.0 : $px - 3.0}]
    set tap [clock_buffer clk_core_tap_tile$index $tile_tap_master $tx $py $trunk]
    move_sinks [list $pin] $tap
    lappend core_taps clk_core_tap_tile$index
    lappend tile_taps clk_core_tap_tile$index
  }
  if {[llength [lindex $row_registers $row]]} {
    set tap [clock_buffer clk_core_tap_row$row $trunk_master $core_x [expr {$y + 2.0}] $trunk]
    move_sinks [lindex $row_registers $row] $tap
    lappend core_taps clk_core_tap_row$row
  }
}

# tm_clk trunk
# The cell bus has a tap at the root for stage 1 in the north band and one at the end of a
# trunk down the east half of the spine for stage 2 in the south band. The trunk has a
# buffer at each tile row and one midway between rows, as clk_core's has.
set cellbus_net [[$clock_block findBTerm tm_clk] getNet]
set cellbus_x [expr {$spine_x + 3.0}]
set north_gates {}
set south_gates {}
set die_middle [expr {$die_top / 2}]
foreach iterm [clock_sinks_of $cellbus_net] {
  if {[iterm_y $iterm] > $die_middle} {
    lappend north_gates $iterm
  } else {
    lappend south_gates $iterm
  }
}
set trunk [clock_buffer tm_clk_root $trunk_master $cellbus_x [expr {$die_top - 6.0}] $cellbus_net]
set tap [clock_buffer tm_clk_tap_north $trunk_master [expr {$cellbus_x + 4.0}] [expr {$die_top - 8.0}] $trunk]
move_sinks $north_gates $tap
foreach row {0 1 2 3} {
  set y [lindex $row_clock_y $row]
  if {$row > 0} {
    set y_mid [expr {($y + [lindex $row_clock_y [expr {$row - 1}]]) / 2.0}]
    set trunk [clock_buffer tm_clk_trunk_mid$row $trunk_master $cellbus_x $y_mid $trunk]
  }
  set trunk [clock_buffer tm_clk_trunk$row $trunk_master $cellbus_x $y $trunk]
}
set tap [clock_buffer tm_clk_tap_south $trunk_master $cellbus_x 5.0 $trunk]
move_sinks $south_gates $tap
set cellbus_taps {tm_clk_tap_north tm_clk_tap_south}

# trees below the taps
# A net behind a clock gate gets a tree only when it is listed, so every gated net of the
# cell bus is listed with the taps. The tiles' taps are left out: each drives its tile's
# clock pin itself, where the tree builder had put two more buffers and 65 ps (R31).
set tree_nets $cellbus_taps
foreach tap $core_taps {
  if {$tap ni $tile_taps} {
    lappend tree_nets $tap
  }
}
foreach inst [$clock_block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -root_buf $trunk_master \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -clk_nets [join $tree_nets]

# balance of the taps
# Each clock's taps are padded to its latest one, the tiles counted with their own
# insertion delay, so that every register of a clock sees the edge at about the same time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/4_cts.trees.latency.txt
find_tap_leaves [concat $core_taps $cellbus_taps]
set channel [open $report_dir/4_cts.taps.txt w]
puts $channel [format "tile insertion delay %.1f ps" $tile_delay]
foreach taps [list $core_taps $cellbus_taps] {
  set target 0.0
  foreach tap $taps {
    set target [expr {max($target, [tap_latency $tap])}]
  }
  foreach tap $taps {
    set before [tap_latency $tap]
    set added [pad_tap $tap $target]
    puts $channel [format "%-22s %6.1f ps, %2d delay buffers, %6.1f ps" $tap $before $added [tap_latency $tap]]
  }
}
close $channel
puts [exec cat $report_dir/4_cts.taps.txt]
