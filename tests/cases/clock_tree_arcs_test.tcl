# The clock-tree arcs' rewrite of flow/lib/clock_tree_arcs.tcl on toy Liberty files and toy
# latency reports, in plain tclsh with the timing commands stubbed. A good case must rewrite
# the values that differ and keep the rest; each bad case must stop with its error.
# Run: tclsh tests/cases/clock_tree_arcs_test.tcl (from the repository's root)

namespace eval sta {
  proc redirect_string_begin {} { set ::captured "" }
  proc redirect_string_end {} { return $::captured }
}
proc get_clocks {name} { return $name }
proc report_clock_latency {args} { append ::captured $::report }
proc unset_timing_derate {} {}

source flow/lib/clock_tree_arcs.tcl

set good_report {Clock clk
rise -> rise
    min     max
  0.00000   0.00000 source latency
377.20892         network latency r1/CLK
        333.27066 network latency u_block/clk
  0.00000 208.10600 internal clock latency
---------------
377.20892 541.37659 latency
        164.16767 skew

fall -> fall
    min     max
  0.00000   0.00000 source latency
412.98111         network latency r1/CLK
        364.27676 network latency u_block/clk
  0.00000 219.62200 internal clock latency
---------------
412.98111 583.89825 latency
        170.91714 skew
}

proc arc {type rise fall {sense positive_unate}} {
  return "      timing() \{
        timing_sense : $sense;
        timing_type : $type;
        cell_rise(scalar) \{
          values(\"$rise\");
        \}
        cell_fall(scalar) \{
          values(\"$fall\");
        \}
      \}"
}

proc liberty {arcs} {
  return "library(toy) \{
  cell(toy) \{
    pin(\"clk\") \{
      direction : input;
      clock : true;
[join $arcs "\n"]
    \}
    pin(\"d\") \{
      direction : input;
      timing() \{
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint(scalar) \{
          values(\"12.00000\");
        \}
      \}
    \}
  \}
\}
"
}

set good_arcs [list [arc min_clock_tree_path 377.20892 412.98111] [arc max_clock_tree_path 333.27066 364.27676]]

# name, Liberty text, report text, expected result: "ok" with the values wanted in order, or
# "error" with a pattern of the message
set cases [list \
  [list good [liberty $good_arcs] $good_report {ok 377.20892 412.98111 541.37659 583.89825}] \
  [list missing_max_arc [liberty [lrange $good_arcs 0 0]] $good_report {error {has 2 clock-tree values}}] \
  [list missing_clock_pin [string map {pin(\"clk\") pin(\"other\")} [liberty $good_arcs]] $good_report \
     {error {has 0 clock-tree values}}] \
  [list negative_unate [liberty [list [lindex $good_arcs 0] [arc max_clock_tree_path 1 2 negative_unate]]] \
     $good_report {error {negative_unate max_clock_tree_path}}] \
  [list no_total [liberty $good_arcs] [regsub -all {\n[0-9.]+ [0-9.]+ latency} $good_report ""] \
     {error {no rise -> rise source and total}}] \
  [list inverted [liberty $good_arcs] [string map {"fall -> fall" "rise -> fall"} $good_report] \
     {error {inverts the clock}}] \
  [list unparsed [liberty $good_arcs] [string map {"377.20892 541.37659 latency" "377.2x 541.37659 latency"} $good_report] \
     {error {unparsed latency}}] \
  [list max_below_min [liberty $good_arcs] [string map {"377.20892 541.37659 latency" "377.20892 300.00000 latency"} $good_report] \
     {error {maximum 300.0 below}}] \
]

set directory [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_arcs_test.[pid]]
file mkdir $directory
set wrong 0
foreach case $cases {
  lassign $case name text report expected
  set ::report $report
  set file [file join $directory $name.lib]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  set failed [catch {rewrite_clock_tree_arcs $file clk} message]
  set channel [open $file r]
  set result [read $channel]
  close $channel
  if {[lindex $expected 0] eq "ok"} {
    set values [regexp -all -inline {values\("([^"]+)"\)} $result]
    set values [lmap {whole value} $values {set value}]
    set wanted [concat [lrange $expected 1 end] 12.00000]
    set right [expr {!$failed && $values eq $wanted}]
    set seen [expr {$failed ? "error: $message" : "values $values"}]
  } else {
    set right [expr {$failed && [string match "*[lindex $expected 1]*" $message]}]
    set seen [expr {$failed ? "error: $message" : "no error"}]
  }
  puts [format "%-5s %-18s %s" [expr {$right ? "PASS" : "WRONG"}] $name [lindex [split $seen "\n"] 0]]
  if {!$right} { incr wrong }
}
file delete -force $directory
if {$wrong} {
  puts "$wrong of [llength $cases] cases gave the wrong result"
  exit 1
}
puts "all [llength $cases] cases as expected"
