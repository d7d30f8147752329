# hold repair in rounds
# The resizer's hold repair updates required times after every buffer it inserts, and on the
# tile it had not finished after 3 h 20 min for some 3,000 endpoints (R21). Here each round
# buffers every endpoint under the margin at once and times the design once. The buffer goes
# in front of the last pin on the endpoint's shortest path whose setup slack can take it, so
# that a short path that shares its endpoint with a long one is delayed on its own branch.
# Path ends are freed by the next timing query, so their pins are read first. The resizer keeps
# the new nets' parasitics, so the design is not estimated again between rounds.
proc hold_round {margin buffer_cell setup_reserve} {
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

  set targets {}
  set unrepaired 0
  foreach pins $paths {
    set target ""
    foreach pin [lreverse [lrange $pins 1 end]] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup >= $setup_reserve} {
        set target $pin
        break
      }
    }
    if {$target eq ""} {
      incr unrepaired
    } elseif {![info exists seen($target)]} {
      set seen($target) 1
      lappend targets $target
    }
  }

  foreach pin $targets {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_delay -net_name hold_delay_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "hold round: [llength $paths] endpoints under $margin ps, [llength $targets] buffers, $unrepaired without room for setup"
  return [llength $targets]
}

proc repair_hold_rounds {margin buffer_cell setup_reserve rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[hold_round $margin $buffer_cell $setup_reserve] == 0} {
      break
    }
  }
}
