# timing on extracted wires, the SPEF read for each corner as sign-off reads its own
# The resizer estimates the nets that it changes from placement.
proc time_extracted {spef} {
  global func_sdc scan_enable_port slow_corner fast_corner
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $func_sdc
  unset_case_analysis [get_ports $scan_enable_port]
  set_propagated_clock [all_clocks]
}

proc report_eco {stage} {
  global report_dir clocks slow_corner fast_corner
  set channel [open $report_dir/$stage.slack.txt w]
  foreach name [list $slow_corner $fast_corner] {
    puts $channel [format "%-22s %.1f" setup_${name}_ps [worst_slack -corner $name -max]]
    puts $channel [format "%-22s %.1f" hold_${name}_ps [worst_slack -corner $name -min]]
  }
  puts $channel [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
  puts $channel [format "%-22s %.1f" hold_tns_ps [total_negative_slack -min]]
  close $channel
  puts [exec cat $report_dir/$stage.slack.txt]
  report_stage $stage $clocks
  report_check_types -max_slew -max_capacitance -violators > $report_dir/$stage.electrical.txt
}
