# balance of the top's clock taps on extracted wires, in the repair stage
# The clock stage balances its taps on estimated wires. On R34's routed top, sign-off-like
# extraction put the taps of clk_core between 481 and 703 ps at SS (the clock stage: 774 to
# 789 ps), the tiles of the last row earliest, because the routed trunk is lighter than the
# estimate; setup then missed by 304 ps and hold by 109 ps. Here each tap is padded towards its
# clock's latest tap with delay buffers in front of it, counted at SS and FF together, and the
# stage's repairs then work on the balanced tree.
#
# Used by flow/lib/eco.tcl, after the extracted wires are read for both corners. The level's
# eco.tcl names the taps of each clock (eco_clock_taps, a list of lists) and the delay masters
# (eco_clock_delay_masters), longest first.

# insertion delay of the tile at its clock pin in a corner's view, midway between the min and
# max clock_tree_path arcs, as the clock stage takes it
proc balance_tile_insertion {corner} {
  global macro_liberty
  set channel [open [lindex [dict get $macro_liberty $corner] 0]]
  set text [read $channel]
  close $channel
  set pattern {pin\("clk_core"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  set delays {}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> delay]} {
      error "no $side clock-pin latency for clk_core in the tile's $corner view"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# registers and tile clock pins below a net, through buffers, inverters and clock gates
proc balance_leaves {net} {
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
        lappend leaves {*}[balance_leaves $next]
      }
    }
  }
  return $leaves
}

# A tap's mean latency at its leaves: the late arrival (SS) and the early one (FF), each with
# the tile's own insertion delay at that corner at a tile's clock pin.
proc balance_tap_latency {tap} {
  global balance_tiles
  set late 0.0
  set early 0.0
  set leaves [balance_leaves [get_nets -of_objects [get_pins $tap/Y]]]
  if {![llength $leaves]} {
    error "no clock leaves below $tap"
  }
  foreach pin $leaves {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "spray_tile"} {
      set max [expr {$max + [lindex $balance_tiles 0]}]
      set min [expr {$min + [lindex $balance_tiles 1]}]
    }
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
  }
  set count [llength $leaves]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# delay buffers in front of a tap's buffer, beside it
proc balance_insert {tap master count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set tap_inst [$block findInst $tap]
    set input [$tap_inst findITerm A]
    lassign [$input getAvgXY] found x y
    set name ${tap}_eco_delay[incr ::balance_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set source [$input getNet]
    [$inst findITerm A] connect $source
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $input disconnect
    $input connect $output
  }
}

# Each master's delay is measured once, at both corners, on the tap that needs the most.
# The count of each master for a tap is the one whose residue, late and early, is smallest
# in the worse of the two.
proc balance_clock_taps {groups masters spef report} {
  global balance_tiles slow_corner fast_corner
  set balance_tiles [list [balance_tile_insertion $slow_corner] [balance_tile_insertion $fast_corner]]
  set ::balance_count 0
  set channel [open $report w]
  puts $channel [format "tile insertion delay %.1f ps (%s), %.1f ps (%s)" \
    [lindex $balance_tiles 0] $slow_corner [lindex $balance_tiles 1] $fast_corner]
  set latency [dict create]
  foreach taps $groups {
    foreach tap $taps {
      dict set latency $tap [balance_tap_latency $tap]
    }
  }
  # the step of each master, at the tap with the largest late deficit
  set steps [dict create]
  set targets [dict create]
  set plan [dict create]
  foreach taps $groups {
    set target_late 0.0
    set target_early 0.0
    foreach tap $taps {
      lassign [dict get $latency $tap] late early
      set target_late [expr {max($target_late, $late)}]
      set target_early [expr {max($target_early, $early)}]
    }
    dict set targets $taps [list $target_late $target_early]
  }
  set probe ""
  set worst 0.0
  foreach taps $groups {
    lassign [dict get $targets $taps] target_late target_early
    foreach tap $taps {
      set deficit [expr {$target_late - [lindex [dict get $latency $tap] 0]}]
      if {$deficit > $worst} {
        set worst $deficit
        set probe $tap
      }
    }
  }
  if {$probe eq ""} {
    puts $channel "every tap at its clock's latest"
    close $channel
    return 0
  }
  foreach master $masters {
    lassign [dict get $latency $probe] late_before early_before
    balance_insert $probe $master 1
    time_extracted $spef
    lassign [balance_tap_latency $probe] late_after early_after
    dict set steps $master [list [expr {$late_after - $late_before}] [expr {$early_after - $early_before}]]
    dict set latency $probe [list $late_after $early_after]
    if {[lindex [dict get $steps $master] 0] < 5.0} {
      error "$master adds only [lindex [dict get $steps $master] 0] ps at $probe"
    }
    puts $channel [format "%-22s step %.1f ps late, %.1f ps early (measured at %s)" $master \
      {*}[dict get $steps $master] $probe]
  }
  # counts for each tap
  set big [lindex $masters 0]
  set small [lindex $masters 1]
  lassign [dict get $steps $big] big_late big_early
  lassign [dict get $steps $small] small_late small_early
  set total 0
  foreach taps $groups {
    lassign [dict get $targets $taps] target_late target_early
    foreach tap $taps {
      lassign [dict get $latency $tap] late early
      set need_late [expr {$target_late - $late}]
      set need_early [expr {$target_early - $early}]
      set best {0 0}
      set best_cost [expr {max(abs($need_late), abs($need_early))}]
      for {set n_big 0} {$n_big <= 12} {incr n_big} {
        for {set n_small 0} {$n_small <= 6} {incr n_small} {
          set rest_late [expr {$need_late - $n_big * $big_late - $n_small * $small_late}]
          set rest_early [expr {$need_early - $n_big * $big_early - $n_small * $small_early}]
          set cost [expr {max(abs($rest_late), abs($rest_early))}]
          if {$cost < $best_cost - 0.5} {
            set best_cost $cost
            set best [list $n_big $n_small]
          }
        }
      }
      lassign $best n_big n_small
      balance_insert $tap $big $n_big
      balance_insert $tap $small $n_small
      incr total [expr {$n_big + $n_small}]
      dict set plan $tap [list $late $early $n_big $n_small]
    }
  }
  time_extracted $spef
  puts $channel "latencies before and after, in ps; the tap measured first has one of each master more"
  puts $channel [format "%-22s %8s %8s %4s %4s %8s %8s" tap late early big small late early]
  foreach taps $groups {
    foreach tap $taps {
      lassign [dict get $plan $tap] late early n_big n_small
      lassign [balance_tap_latency $tap] late_after early_after
      puts $channel [format "%-22s %8.1f %8.1f %4d %4d %8.1f %8.1f" $tap $late $early $n_big $n_small \
        $late_after $early_after]
    }
  }
  close $channel
  puts [exec cat $report]
  return [expr {$total + [llength $masters]}]
}
