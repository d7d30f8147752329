set section $::env(SECTION)
set mode $::env(MODE)
set corner $::env(CORNER)
set output_dir $::env(OUT_DIR)
set tile_count $::env(TILES)
file mkdir $output_dir

foreach variable {TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF} {
  if {![file exists $::env($variable)]} {
    error "no file $::env($variable) ($variable)"
  }
}

source flow/lib/config.tcl

# libraries
# The kit's clock gate has a falling-only arc whose condition disables its default arc, so a
# gate held open by SE passes no rising edge and every register behind it goes unclocked in
# shift. The condition is dropped from a copy of the sequential library, as signoff does for
# its own runs.
foreach vt {RVT LVT SLVT} {
  foreach lib [vt_libs $corner $vt] {
    if {$lib eq [seq_lib $corner $vt]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $output_dir/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $lib
  }
}

# netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design spray_top

set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == spray_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != $tile_count} {
  error "[llength $tiles] spray_tile instances in the top, expected $tile_count"
}

# parasitics
# A flat layout writes its SPEF with | as divider when its names hold slashes, and the
# reader must then split on |, also under -path.
proc read_level_spef {path args} {
  set divider /
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$failed} {
    error "$path: $message"
  }
}

proc read_parasitics {} {
  global tiles
  read_level_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_level_spef $::env(TILE_SPEF) -path $tile
  }
}

read_parasitics

# constraints
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# An SDC that asked for clock arrivals leaves each net's reduced load from before its
# set_load, so the parasitics are read once more.
read_parasitics

# Drivers with no load are left out. The clock trees' dummy loads (clkload*) drive no net,
# so no SPEF has a wire for them, and they time nothing.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
      $annotation -> listed unannotated_pins partial partial_pins]} {
  error "unparsed annotation report: [string range $annotation 0 400]"
}
set unannotated 0
set unloaded 0
foreach name $unannotated_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {[llength $unannotated_pins] != $listed} {
  error "annotation report lists [llength $unannotated_pins] of $listed unannotated drivers"
}
puts "unannotated drivers without a load, left out: $unloaded"
puts "RESULT annotation $mode $corner $unannotated $partial"

set unclocked 0
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts "RESULT registers $mode $corner $registers $unclocked"

# skew
# Late arrivals of the active edge at every register that clk_core reaches. Clock gates
# drive a clock, so they are no sinks and are left out.
proc clock_skew {clock} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set gate 1
      }
    }
    if {$gate} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$earliest eq ""} {
    error "$clock reaches no register"
  }
  return [list [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]
}

switch $section {
  skew {
    lassign [clock_skew clk_core] skew earliest latest
    puts [format "RESULT skew %s %s %.1f %s %s" $mode $corner $skew $earliest $latest]
  }
  timing {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "RESULT slack %s %s %.1f %.1f" $mode $corner $setup $hold]
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  }
  default {
    error "unknown section $section"
  }
}
