source flow/lib/open.tcl

source flow/lib/clock_tree_arcs.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_libraries $corner
if {[info exists ::env(VIEW_SOURCE)]} {
  set view_source $::env(VIEW_SOURCE)
}
read_db $build_dir/$view_source.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
} else {
  set timing_views 1
  if {$view_source eq "6_final"} {
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    # The SPEF that the final stage wrote, read back as sign-off reads its own: on R29's tile
    # the session's own extraction timed the clock about 150 ps early.
    read_spef $build_dir/6_final.spef
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
  } elseif {$view_source eq "4_cts"} {
    # The tree is built but not routed, so its wires are estimated as the clock stage does.
    # Its latency is longer than the routed tile's, and a top balanced to it is checked again
    # on the final views.
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    set_wire_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_constraints $func_sdc
    set_wire_parasitics
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib
  # The Liberty carries each clock pin's insertion delay as min_clock_tree_path and
  # max_clock_tree_path. The port budgets count from the mean arrival at the level's own
  # registers, which is written beside it, in ps, for the integrator to balance against.
  if {[info exists ::clock_tree_built]} {
    set channel [open $view_dir/${top_module}_$corner.insertion.txt w]
    puts $channel "# $top_module, corner $corner, from $view_source: clock, mean arrival at the level's own registers (ps)"
    foreach clock $clocks {
      set mean [mean_clock_arrival $clock]
      if {$mean == 0.0} {
        error "$clock: no propagated arrival at any register"
      }
      puts $channel [format "%s %.1f" $clock $mean]
    }
    close $channel
    # last, since it takes the derates off
    rewrite_clock_tree_arcs $view_dir/${top_module}_$corner.lib $clocks
  }
}
