# Clock-tree arcs of a level's timing view, written again from the routed clock tree.
# Sourced by flow/lib/views.tcl; tests/cases/clock_tree_arcs_test.tcl runs the rewrite on
# toy inputs, good and bad, with the timing commands stubbed.

# The clock pins' min_clock_tree_path and max_clock_tree_path give the insertion delay to the
# earliest and latest register of the level, hardened blocks' registers included. OpenSTA's
# write_timing_model picks those registers by the latency with a block's own insertion delay
# but writes the delay only up to the block's clock pin: on R36's top at FF, clk_core's
# max_clock_tree_path read 333.3 ps, the wire and buffers to tile 2's clock pin, where the
# latest register inside that tile is reached at 541.4 ps (report_clock_latency
# -include_internal_latency, without derates). The arcs are written again from that report,
# without derates as the model's other values are. A value within 1 fs of the model's is
# left as written, so a level without hardened blocks keeps its file unchanged.

# {rise {min MIN max MAX} fall {min MIN max MAX}} in the library's time unit: source, network
# and the blocks' internal latency together, less the source latency
proc clock_tree_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 5
  set text [sta::redirect_string_end]
  set result {}
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
      if {$from ne $to} {
        error "$clock: the tree inverts the clock to some registers ($from -> $to), which the clock-tree arcs' rewrite does not handle"
      }
      continue
    }
    if {$edge eq ""} continue
    if {[regexp {^\s*(\S+)\s+(\S+)\s+source latency\s*$} $line -> low high]} {
      dict set result $edge source [list $low $high]
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> low high]} {
      dict set result $edge total [list $low $high]
    }
  }
  set latencies {}
  foreach edge {rise fall} {
    if {![dict exists $result $edge source] || ![dict exists $result $edge total]} {
      error "$clock: report_clock_latency gave no $edge -> $edge source and total latency:\n$text"
    }
    lassign [dict get $result $edge source] source_min source_max
    lassign [dict get $result $edge total] total_min total_max
    foreach value [list $source_min $source_max $total_min $total_max] {
      if {![string is double -strict $value]} {
        error "$clock: unparsed latency '$value' in:\n$text"
      }
    }
    set low [expr {$total_min - $source_min}]
    set high [expr {$total_max - $source_max}]
    if {$high < $low} {
      error "$clock: $edge latency maximum $high below its minimum $low"
    }
    dict set latencies $edge [dict create min $low max $high]
  }
  return $latencies
}

# Writes each clock's four positive-unate clock-tree arcs in the Liberty file again; fails when
# a clock pin does not have exactly those four values.
proc rewrite_clock_tree_arcs {lib_file clocks} {
  unset_timing_derate
  set channel [open $lib_file r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach clock $clocks {
    set latencies [clock_tree_latencies $clock]
    set in_pin 0
    set depth 0
    set type ""
    set sense ""
    set table ""
    set written 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {!$in_pin} {
        if {[regexp [format {^\s*pin\("%s"\)\s*\{\s*$} $clock] $line]} {
          set in_pin 1
          set depth 1
        }
        continue
      }
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set type ""
        set sense ""
      }
      regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
      regexp {^\s*timing_sense\s*:\s*(\w+)\s*;} $line -> sense
      if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table_name]} {
        set table $table_name
      }
      if {[regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> before old after]
          && $type in {min_clock_tree_path max_clock_tree_path}} {
        if {$sense ne "positive_unate"} {
          error "$lib_file: $clock has a $sense $type arc, which the rewrite does not handle"
        }
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set bound [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
        set value [dict get $latencies $edge $bound]
        if {abs($value - $old) > 0.001} {
          puts [format "%s %s %s: %.3f written as %.3f" $clock $type $table $old $value]
          lset lines $index "$before[format %.5f $value]$after"
        }
        incr written
      }
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0} break
    }
    if {$written != 4} {
      error "$lib_file: $clock has $written clock-tree values, not the four of min and max, rise and fall"
    }
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}
