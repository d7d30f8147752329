# useful skew at the leaves of a built clock tree
# A register whose setup fails while every path that it launches has room is clocked later:
# the failing registers on one leaf net are moved behind a new buffer on that net, placed at
# their centre. Each round times the design once, and detailed placement legalizes later.
proc useful_skew_round {buffer delay margin} {
  global useful_skew_count
  set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  set ends {}
  foreach path $paths {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      lappend ends [get_full_name $end]
    }
  }

  # failing registers with room after them, by leaf net
  set groups [dict create]
  set seen [dict create]
  set moved 0
  foreach end $ends {
    set cell [get_cells -of_objects [get_pins $end]]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] != 1} continue
    set room 1e9
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $out slack_max]
      if {$slack ne "" && $slack < $room} {
        set room $slack
      }
    }
    if {$room - $delay < $margin} continue
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    incr moved
  }

  # one buffer for each leaf net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {net pins} $groups {
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set n [llength $pins]
    set location [list [expr {$xs / $n / double($dbu)}] [expr {$ys / $n / double($dbu)}]]
    insert_buffer -buffer_cell $buffer -net $net -load_pins [get_pins $pins] -location $location \
      -buffer_name skew_delay_$useful_skew_count -net_name skew_clock_$useful_skew_count
    incr useful_skew_count
  }
  puts "useful skew: [llength $ends] failing endpoints, $moved registers moved behind [dict size $groups] buffers"
}
set useful_skew_count 0
