source flow/lib/config.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/$level/setup.tcl

# a scratch run may override settings from a file of its own
if {[info exists ::env(FLOW_OVERRIDE)]} {
  source $::env(FLOW_OVERRIDE)
}

set_thread_count 4
suppress_message STA 1212

proc read_libraries {corner} {
  global tech_lef macro_lefs
  read_lef $tech_lef
  foreach vt {RVT LVT SLVT} {
    read_lef [cell_lef $vt]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_corner_liberty $corner
}

proc read_corner_liberty {corner} {
  global macro_liberty
  foreach vt {RVT LVT SLVT} {
    foreach lib [vt_libs $corner $vt] {
      read_liberty $lib
    }
  }
  if {[dict exists $macro_liberty $corner]} {
    foreach lib [dict get $macro_liberty $corner] {
      read_liberty $lib
    }
  }
}

# setup at the slow corner and hold at both, in one session from the clock tree on
proc read_libraries_corners {corners} {
  global tech_lef macro_lefs macro_liberty
  read_lef $tech_lef
  foreach vt {RVT LVT SLVT} {
    read_lef [cell_lef $vt]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach lib [vt_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    if {[dict exists $macro_liberty $corner]} {
      foreach lib [dict get $macro_liberty $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc apply_dont_use {} {
  global physical_dont_use_patterns
  foreach pattern $physical_dont_use_patterns {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# wire parasitics for placement estimates, from the platform's correlation
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# SDC queries fail when they match nothing, so that a stale name stops the flow
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
  global sdc_queries
  foreach command $sdc_queries {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::loose_COMMAND {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matched nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message options]
  foreach command $sdc_queries {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    return -options $options "$sdc: $message"
  }
}

# check_setup reports without failing, so its warnings are counted here
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set problems [regexp -all -line {^Warning} [read $channel]]
  close $channel
  if {$problems} {
    error "constraints incomplete, $problems problem kinds, see $report"
  }
  puts "constraints complete: $report"
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
