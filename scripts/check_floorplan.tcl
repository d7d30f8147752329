set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set database $build_dir/3_place.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set database $::env(ODB)
}

set failures 0
set checked 0

# Each item body runs in a scope of its own and gives {ok text}. An error or anything
# else is a failure.
proc check {name body} {
  global failures checked
  incr checked
  if {[catch {apply [list {} "global build_dir level\n$body" ::]} result]} {
    set ok 0
    set text "not measured: $result"
  } elseif {[llength $result] != 2 || [lindex $result 0] ni {0 1}} {
    set ok 0
    set text "unparsed result: $result"
  } else {
    lassign $result ok text
  }
  puts [format "%-4s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures checked level database
  puts [format "floorplan check of %s (%s): %d items, %d failed" $level $database $checked $failures]
  exit [expr {$failures ? 1 : 0}]
}

# flow settings
# The level's setup is sourced in an interpreter of its own, so that none of its
# variables can shadow those of this script.
set settings [interp create]
if {[catch {
  $settings eval [list source flow/lib/config.tcl]
  $settings eval [list source flow/$level/setup.tcl]
} message]} {
  check settings [list error $message]
  finish
}

proc setting {name} {
  global settings
  if {![$settings eval [list info exists $name]]} {
    error "flow setting $name not found"
  }
  return [$settings eval [list set $name]]
}

# a number set by `set NAME VALUE` in a flow script
proc script_number {path name} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*set\\s+$name\\s+(\[0-9.\]+)\\s*$" $text -> value]} {
    error "no numeric `set $name` in $path"
  }
  return $value
}

# The flow's top routing layer, from set_routing_layers in its scripts, from any setup
# variable about routing layers, and from the database. Every source found must agree.
proc routing_layer_sources {} {
  global settings level
  set sources {}
  foreach path [lsort [glob -nocomplain flow/lib/*.tcl flow/$level/*.tcl]] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    # greedy on purpose: the first quantifier sets the whole expression's greed in Tcl
    foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
      set layers [$settings eval [list subst $layers]]
      if {![regexp {^M\d+-(M\d+)$} $layers -> top]} {
        error "unparsed routing layers `$layers` in $path"
      }
      lappend sources "$path $top"
    }
  }
  foreach name [$settings eval {info vars *routing_layer*}] {
    set value [$settings eval [list set $name]]
    if {![regexp {(M\d+)$} $value -> top]} {
      error "unparsed setup variable $name = `$value`"
    }
    lappend sources "setup $name $top"
  }
  set block [ord::get_db_block]
  set max_level [$block getMaxRoutingLayer]
  if {$max_level > 0} {
    set layer [[ord::get_db_tech] findRoutingLayer $max_level]
    lappend sources "database [$layer getName]"
  }
  return $sources
}

proc check_routing_layer {expected} {
  set sources [routing_layer_sources]
  if {![llength $sources]} {
    return [list 0 "no max routing layer is set in the flow scripts, setup or database (need $expected)"]
  }
  set wrong [lsearch -all -inline -not -glob $sources "* $expected"]
  if {[llength $wrong]} {
    return [list 0 "max routing layer [join $wrong {, }], need $expected"]
  }
  return [list 1 "max routing layer $expected ([join $sources {, }])"]
}

# geometry
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "no routing layer $name"
  }
  return [$layer getRoutingLevel]
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  return $boxes
}

# the die edge that a port's shapes touch: west, east, north, south, none or mixed
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach box [pin_boxes $bterm] {
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge none
    }
    if {$edge ni $edges} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} {
    return none
  }
  return [expr {[llength $edges] == 1 ? $edges : "mixed"}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach box [pin_boxes $bterm] {
    set name [[$box getTechLayer] getName]
    if {$name ni $layers} {
      lappend layers $name
    }
  }
  return $layers
}

proc signal_ports {} {
  return [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]
}

proc pin_centre_y {bterm} {
  set box [lindex [pin_boxes $bterm] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc short_list {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", ..."
  }
  return $text
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# scan
# Flops are the kit's DFF and SDF cells and anything else the database marks sequential,
# except the clock gates.
proc is_storage {master} {
  set name [$master getName]
  if {[string match ICG* $name]} {
    return 0
  }
  return [expr {[$master isSequential] || [regexp {^(A?S?DFF|SDF|DHL|DLL)} $name]}]
}

proc is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# Scan inputs and scan-out ports that a net reaches directly or through buffers and
# inverters that repair or port buffering may have put in the way.
proc scan_fanout {net} {
  set inputs {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

# Flops of one chain in shift order. SDFHx1 has QN only, so each link runs from a flop's
# QN net to the next flop's SI and the chain inverts at every flop.
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  foreach port [list $scan_in $scan_out] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "port $port not found"
    }
  }
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    error "$scan_in is not connected"
  }
  set flops {}
  set seen {}
  while 1 {
    lassign [scan_fanout $net] inputs ports
    set at [expr {[llength $flops] ? "flop [llength $flops] ([[lindex $flops end] getName])" : $scan_in}]
    if {[llength $inputs] > 1 || ([llength $inputs] && [llength $ports])} {
      error "chain forks after $at to [llength $inputs] scan inputs and ports {$ports}"
    }
    if {[llength $ports]} {
      if {$ports ne [list $scan_out]} {
        error "chain from $scan_in ends at $ports after [llength $flops] flops"
      }
      return $flops
    }
    if {![llength $inputs]} {
      error "chain from $scan_in stops after $at, reaching no scan input or $scan_out"
    }
    set inst [lindex $inputs 0]
    if {[dict exists $seen $inst]} {
      error "chain from $scan_in loops back to [$inst getName]"
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "QN of [$inst getName] is not connected"
    }
  }
}

# The clock port that a clock pin comes from, back through buffers, inverters and
# clock gates.
set clock_ports {}
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  set path {}
  while 1 {
    if {$net eq "NULL"} {
      error "clock of [[$iterm getInst] getName] is open"
    }
    if {[dict exists $clock_ports $net]} {
      set port [dict get $clock_ports $net]
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || [llength $path] > 64} {
      error "clock of [[$iterm getInst] getName] reaches no port"
    }
    set input NULL
    foreach pin {A CLK} {
      set found [[$driver getInst] findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq "NULL"} {
      error "clock of [[$iterm getInst] getName] stops at [[$driver getInst] getName]"
    }
    set net [$input getNet]
  }
  foreach visited $path {
    dict set clock_ports $visited $port
  }
  return $port
}

# scan items of both levels
proc check_scan_flops {} {
  set flops 0
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_storage $master]} continue
    incr flops
    if {![is_scan_flop $master]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {!$flops} {
    return [list 0 "no flops found"]
  }
  if {[llength $plain]} {
    return [list 0 "[llength $plain] of $flops flops are not SDFH scan flops: [short_list $plain]"]
  }
  return [list 1 "$flops flops, all SDFH scan flops"]
}

# the cell that drives a scan input, back through buffers and inverters
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return NULL
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# chains is a list of {index clock_port}, the port being * where any one domain will do
proc check_scan_chains {chains limit} {
  set block [ord::get_db_block]
  set scan_flops 0
  set unstitched 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    incr scan_flops
    if {[scan_source $inst] eq $inst} {
      incr unstitched
    }
  }
  if {$scan_flops && $unstitched == $scan_flops} {
    return [list 0 "chains not stitched: every one of $scan_flops scan flops takes its own QN at SI"]
  }

  set problems {}
  set figures {}
  set chained 0
  foreach chain $chains {
    lassign $chain index expected
    if {[catch {trace_chain "scan_in\[$index\]" "scan_out\[$index\]"} flops]} {
      lappend problems $flops
      continue
    }
    incr chained [llength $flops]
    set domains {}
    foreach inst $flops {
      set domain [clock_port [$inst findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
    }
    lappend figures "$index:[llength $flops]/[join $domains +]"
    if {[llength $domains] != 1} {
      lappend problems "chain $index mixes domains $domains"
    } elseif {$expected ne "*" && $domains ne $expected} {
      lappend problems "chain $index holds $domains flops, $expected expected"
    }
    if {[llength $flops] > $limit} {
      lappend problems "chain $index holds [llength $flops] flops, more than $limit"
    }
    if {![llength $flops]} {
      lappend problems "chain $index holds no flop"
    }
  }
  if {!$scan_flops} {
    lappend problems "no scan flops"
  } elseif {$chained != $scan_flops} {
    lappend problems "chains hold $chained of $scan_flops scan flops ($unstitched unstitched)"
  }
  set text "[llength $chains] chains"
  if {[llength $figures]} {
    append text ", chain:flops/domain [join $figures {, }]"
  }
  if {[llength $problems]} {
    return [list 0 "$text; [join $problems {; }]"]
  }
  return [list 1 $text]
}

# items of each level
set tile_items {
  utilization {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set logic 0.0
    set physical 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {![$inst isPlaced]} {
        incr unplaced
      }
      if {[is_physical $inst]} {
        set physical [expr {$physical + [master_area $master]}]
      } else {
        set logic [expr {$logic + [master_area $master]}]
      }
    }
    set utilization [expr {100.0 * ($logic + $physical) / $core_area}]
    # Routing only adds cells (clock tree, repair), so a placed tile above the routed
    # target cannot meet it.
    set text [format "cells %.0f um2 (logic %.0f, taps %.0f) over core %.0f um2 = %.1f%%, at most 56.0%%" \
      [expr {$logic + $physical}] $logic $physical $core_area $utilization]
    if {$unplaced} {
      append text ", $unplaced cells unplaced"
    }
    list [expr {$utilization <= 56.0 && !$unplaced}] $text
  }

  core_sizing {
    set netlist $build_dir/1_synth.v
    if {![file exists $netlist]} {
      error "$netlist not found"
    }
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set counts {}
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $text] {
      dict incr counts $master
    }
    unset text
    if {![dict size $counts]} {
      error "no cells found in $netlist"
    }

    # the netlist's plain flops are counted as the scan flops that replace them
    set db [ord::get_db]
    set scan_master [$db findMaster [setting scan_master]]
    if {$scan_master eq "NULL"} {
      error "scan master [setting scan_master] not in the database"
    }
    set scan_area 0.0
    dict for {name count} $counts {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "netlist cell $name not in the database"
      }
      if {[string match DFFHQN* $name]} {
        set master $scan_master
      }
      set scan_area [expr {$scan_area + $count * [master_area $master]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set expected [expr {$scan_area * 1.2 / 0.56}]
    set error_pct [expr {100.0 * ($core_area / $expected - 1.0)}]
    list [expr {abs($error_pct) <= 3.0}] [format \
      "core %.0f um2 against scan netlist %.0f um2 x 1.2 / 0.56 = %.0f um2, %+.1f%% (within 3%%)" \
      $core_area $scan_area $expected $error_pct]
  }

  pin_sides {
    set wrong {}
    set west {}
    set east 0
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set edge [pin_edge $bterm]
      if {[regexp {^(ing|tmd)_} $name]} {
        set layers [pin_layers $bterm]
        if {$edge ne "west" || [llength $layers] != 1 || $layers ni {M4 M6}} {
          lappend wrong "$name $edge [join $layers /]"
        } else {
          lappend west $bterm
        }
      } elseif {[regexp {^(bc_load|cr_|clk_core$|rst_n$|tile_id|quadrant_id|scan_)} $name]} {
        if {$edge ne "east"} {
          lappend wrong "$name $edge"
        } else {
          incr east
        }
      } else {
        lappend wrong "$name (no side given) $edge"
      }
    }
    set text "[llength $west] descriptor pins west on M4/M6, $east east"
    if {[llength $west] != 460} {
      lappend wrong "[llength $west] descriptor pins in place, 460 expected"
    }
    if {!$east} {
      lappend wrong "no pins east"
    }
    if {[llength $wrong]} {
      append text "; [llength $wrong] misplaced: [short_list $wrong]"
    }
    list [expr {![llength $wrong]}] $text
  }

  pin_order {
    # Payload bit i of lane k, ing_desc[96k+i] beside tmd_desc[128k+i], from north to south.
    set block [ord::get_db_block]
    set west {}
    foreach bterm [signal_ports] {
      if {[pin_edge $bterm] eq "west"} {
        lappend west [list [$bterm getName] [pin_centre_y $bterm]]
      }
    }
    set position {}
    set index 0
    foreach pin [lsort -integer -decreasing -index 1 $west] {
      dict set position [lindex $pin 0] $index
      incr index
    }
    set apart {}
    set pairs 0
    foreach lane {0 1} {
      for {set bit 0} {$bit < 96} {incr bit} {
        set ingress "ing_desc\[[expr {96 * $lane + $bit}]\]"
        set egress "tmd_desc\[[expr {128 * $lane + $bit}]\]"
        incr pairs
        if {![dict exists $position $ingress] || ![dict exists $position $egress]} {
          lappend apart "$ingress/$egress not both west"
        } elseif {abs([dict get $position $ingress] - [dict get $position $egress]) != 1} {
          lappend apart "$ingress/$egress"
        }
      }
    }
    set text "[expr {$pairs - [llength $apart]}] of $pairs payload bit pairs adjacent on the west edge"
    if {[llength $apart]} {
      append text "; apart: [short_list $apart]"
    }
    list [expr {![llength $apart]}] $text
  }

  routing_layers {
    lassign [check_routing_layer M6] ok text
    set top_level [layer_level M6]
    set high {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach layer [pin_layers $bterm] {
        if {[layer_level $layer] > $top_level} {
          lappend high "[$bterm getName] $layer"
        }
      }
    }
    if {[llength $high]} {
      set ok 0
      append text "; [llength $high] pins above M6: [short_list $high]"
    } else {
      append text "; no pin above M6"
    }
    list $ok $text
  }

  supply_pins {
    set block [ord::get_db_block]
    set found {}
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      set layers [pin_layers $bterm]
      lappend found "[$bterm getName] [llength [pin_boxes $bterm]] shapes on [join $layers /]"
      if {$layers ne "M6"} {
        lappend wrong [$bterm getName]
      }
    }
    foreach net {VDD VSS} {
      if {[$block findBTerm $net] eq "NULL"} {
        lappend wrong "$net missing"
      }
    }
    set text [join $found ", "]
    if {[llength $wrong]} {
      append text "; not on M6 alone: [join $wrong {, }]"
    }
    list [expr {![llength $wrong]}] $text
  }

  scan_flops {
    check_scan_flops
  }

  scan_chains {
    check_scan_chains {{0 clk_core} {1 clk_core} {2 clk_core} {3 clk_core} {4 clk_core} {5 clk_core}
      {6 clk_core} {7 clk_core}} 1500
  }

  scan_ports {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    list [expr {[llength $ports] == 16}] "[llength $ports] scan_in/scan_out ports, 16 for eight chains"
  }

  pin_margin {
    set margin [script_number flow/$level/floorplan.tcl margin]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set offsets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
      [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    set limit [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      set clearance [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin],
        [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
      if {$clearance < $limit} {
        lappend inside [list [$inst getName] $clearance]
      }
    }
    set inside [lmap cell [lsort -integer -index 1 $inside] {lindex $cell 0}]
    set text [format "margin %.2f um (core offsets %s um), %d placed cells inside it" $margin \
      [join [lmap offset $offsets {format %.2f $offset}] /] [llength $inside]]
    set ok [expr {![llength $inside]}]
    foreach offset $offsets {
      if {abs($offset - $margin) > 0.001} {
        set ok 0
      }
    }
    if {[llength $inside]} {
      append text ", nearest the edge: [short_list $inside]"
    }
    list $ok $text
  }

  tap_cells {
    set block [ord::get_db_block]
    set tap_master [setting tap_master]
    set taps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tap_master} continue
      lassign [$inst getLocation] x y
      dict lappend taps $y [um $x]
    }
    set rows 0
    set bare {}
    set fewest ""
    set widest_gap 0.0
    foreach row [$block getRows] {
      incr rows
      set y [lindex [$row getOrigin] 1]
      if {![dict exists $taps $y]} {
        lappend bare [$row getName]
        continue
      }
      set xs [lsort -real [dict get $taps $y]]
      if {$fewest eq "" || [llength $xs] < $fewest} {
        set fewest [llength $xs]
      }
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set widest_gap [expr {max($widest_gap, $right - $left)}]
      }
    }
    if {!$rows} {
      error "no rows"
    }
    set text [format "%d rows, %d without %s, fewest per row %s, widest gap %.1f um" \
      $rows [llength $bare] $tap_master $fewest $widest_gap]
    list [expr {![llength $bare]}] $text
  }
}

set top_items {
  outline {
    set die [[ord::get_db_block] getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($ratio / 0.8 - 1.0) <= 0.02}] [format "die %.2f x %.2f um, width/height %.3f (0.8 within 2%%)" \
      [um [$die dx]] [um [$die dy]] $ratio]
  }

  tile_placement {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set wrong {}
    set tiles {}
    set placed {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "spray_tile"} {
        lappend tiles [$inst getName]
      }
    }
    foreach index {0 1 2 3 4 5 6 7} {
      set inst [$block findInst u_tile$index]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "spray_tile"} {
        lappend wrong "u_tile$index missing"
        continue
      }
      set box [$inst getBBox]
      set west [expr {$index < 4}]
      set orient [$inst getOrient]
      if {$orient ne [expr {$west ? "R0" : "MY"}]} {
        lappend wrong "u_tile$index $orient"
      }
      if {![$inst isPlaced]} {
        lappend wrong "u_tile$index unplaced"
      }
      if {$west != ([$box xMax] <= $middle) || !$west != ([$box xMin] >= $middle)} {
        lappend wrong "u_tile$index in the wrong column"
      }
      dict set placed $index [list [$box xMin] [$box yMin]]
    }
    foreach column {{0 1 2 3} {4 5 6 7}} {
      foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        if {![dict exists $placed $upper] || ![dict exists $placed $lower]} continue
        if {[lindex [dict get $placed $upper] 0] != [lindex [dict get $placed $lower] 0]} {
          lappend wrong "u_tile$upper and u_tile$lower not aligned"
        }
        if {[lindex [dict get $placed $upper] 1] <= [lindex [dict get $placed $lower] 1]} {
          lappend wrong "u_tile$upper not north of u_tile$lower"
        }
      }
    }
    if {[llength $tiles] != 8} {
      lappend wrong "[llength $tiles] tile instances"
    }
    set text "[llength $tiles] tiles, u_tile0-3 west R0 and u_tile4-7 east MY, north to south"
    if {[llength $wrong]} {
      append text "; [join $wrong {, }]"
    }
    list [expr {![llength $wrong]}] $text
  }

  channels {
    set block [ord::get_db_block]
    set gaps {}
    set ok 1
    foreach column {{0 1 2 3} {4 5 6 7}} {
      foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        set upper_inst [$block findInst u_tile$upper]
        set lower_inst [$block findInst u_tile$lower]
        if {$upper_inst eq "NULL" || $lower_inst eq "NULL"} {
          error "u_tile$upper or u_tile$lower missing"
        }
        set gap [um [expr {[[$upper_inst getBBox] yMin] - [[$lower_inst getBBox] yMax]}]]
        lappend gaps [format %.2f $gap]
        if {$gap < 0.0 || $gap > 12.0} {
          set ok 0
        }
      }
    }
    list $ok "channels [join $gaps {, }] um (0 to 12)"
  }

  strips {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set widths {}
    set ok 1
    foreach index {0 1 2 3 4 5 6 7} {
      set inst [$block findInst u_tile$index]
      if {$inst eq "NULL"} {
        error "u_tile$index missing"
      }
      set box [$inst getBBox]
      set width [um [expr {$index < 4 ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]]
      lappend widths [format %.2f $width]
      if {$width <= 0.0 || $width > 6.0} {
        set ok 0
      }
    }
    list $ok "die edge to tile [join $widths {, }] um (about 4, at most 6)"
  }

  routing_layers {
    lassign [check_routing_layer M7] ok text
    set top_level [layer_level M7]
    set high {}
    foreach bterm [signal_ports] {
      foreach layer [pin_layers $bterm] {
        if {[layer_level $layer] > $top_level} {
          lappend high "[$bterm getName] $layer"
        }
      }
    }
    if {[llength $high]} {
      set ok 0
      append text "; [llength $high] signal pins above M7: [short_list $high]"
    } else {
      append text "; no signal pin above M7"
    }
    list $ok $text
  }

  descriptor_pins {
    # within a micron of the tile side that faces the die edge
    set block [ord::get_db_block]
    set reach [expr {[$block getDbUnitsPerMicron]}]
    set wrong {}
    set counts {}
    foreach index {0 1 2 3 4 5 6 7} {
      set inst [$block findInst u_tile$index]
      if {$inst eq "NULL"} {
        error "u_tile$index missing"
      }
      set box [$inst getBBox]
      set side [expr {$index < 4 ? [$box xMin] : [$box xMax]}]
      set count 0
      set away 0
      foreach iterm [$inst getITerms] {
        if {![regexp {^(ing|tmd)_} [[$iterm getMTerm] getName]]} continue
        incr count
        set pin [$iterm getBBox]
        if {abs(([$pin xMin] + [$pin xMax]) / 2 - $side) > $reach} {
          incr away
        }
      }
      lappend counts $count
      if {$count != 460 || $away} {
        lappend wrong "u_tile$index $away of $count away from its die edge"
      }
    }
    set text "descriptor pins per tile [join [lsort -unique $counts] /]"
    if {[llength $wrong]} {
      append text "; [join $wrong {, }]"
    } else {
      append text ", all facing the die edge"
    }
    list [expr {![llength $wrong]}] $text
  }

  scan_flops {
    check_scan_flops
  }

  scan_chains {
    check_scan_chains {{64 clk_core} {65 clk_core} {66 tm_clk} {67 tm_clk}} 1500
  }
}

# run
switch $level {
  spray_tile { set items $tile_items }
  spray_top { set items $top_items }
  default { error "unknown level $level" }
}

if {![file exists $database]} {
  foreach {name body} $items {
    check $name [list error "no database $database"]
  }
  finish
}

if {[catch {read_db $database} message]} {
  check database [list error "$database unreadable: $message"]
  finish
}
if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level} {
  check database [list error "$database holds no $level block"]
  finish
}

foreach {name body} $items {
  check $name $body
}
finish
