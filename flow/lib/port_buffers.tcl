# Port buffers are fixed beside their pins before global placement. Left to the placer,
# the top's buffers drifted from the narrow edge strips into the spine, and their nets
# crossed the tiles, where no layer below M7 is free.

# Free intervals of the rows, by row origin y. The buffers are placed ahead of tapcell, so
# the places that it will take are held back: an end cap at each end of a row segment and
# a tap every tap pitch from the segment's start, in alternate rows.
proc row_space {tap_width tap_pitch} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set space [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set used [list [list $low [expr {$low + $tap_width + $site}]] [list [expr {$high - $tap_width - $site}] $high]]
    for {set x [expr {$low + $tap_pitch}]} {$x < $high} {incr x $tap_pitch} {
      lappend used [list [expr {$x - $site}] [expr {$x + $tap_width + $site}]]
    }
    dict lappend space [$box yMin] [list $row $low $high $used]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $space $y]} continue
    set segments [dict get $space $y]
    set index 0
    foreach segment $segments {
      lassign $segment row low high used
      if {[$box xMax] > $low && [$box xMin] < $high} {
        lappend used [list [$box xMin] [$box xMax]]
        lset segments $index [list $row $low $high $used]
      }
      incr index
    }
    dict set space $y $segments
  }
  return $space
}

# nearest free place in one row segment to x, or an empty list
proc segment_place {segment x width site} {
  lassign $segment row low high used
  set origin [lindex [$row getOrigin] 0]
  set gaps {}
  set start $low
  foreach interval [lsort -integer -index 0 $used] {
    lassign $interval from to
    if {$from > $start} {
      lappend gaps [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high > $start} {
    lappend gaps [list $start $high]
  }
  set best {}
  foreach gap $gaps {
    lassign $gap from to
    set first [expr {$origin + int(ceil(($from - $origin) / double($site))) * $site}]
    set last [expr {$origin + int(floor(($to - $width - $origin) / double($site))) * $site}]
    if {$last < $first} continue
    set place [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
    set place [expr {min(max($place, $first), $last)}]
    if {$best eq "" || abs($place + $width / 2.0 - $x) < abs($best + $width / 2.0 - $x)} {
      set best $place
    }
  }
  return $best
}

proc place_port_buffers {tap_width tap_pitch} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set space [row_space $tap_width $tap_pitch]
  set ys [lsort -integer [dict keys $space]]
  set core [$block getCoreArea]
  set placed 0

  # along each edge in turn, so that neighbours take neighbouring places (lsort is stable)
  set bterms {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend bterms [list $bterm [$box xMin] [$box yMin]]
  }
  set bterms [lsort -integer -index 2 $bterms]
  set bterms [lsort -integer -index 1 $bterms]

  foreach entry $bterms {
    set bterm [lindex $entry 0]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} continue

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set width [[$buffer getMaster] getWidth]

    # rows outward from the pin's row until no nearer place can remain
    set best ""
    set best_cost ""
    set below [lsearch -integer -bisect $ys $y]
    set above [expr {$below + 1}]
    while {$below >= 0 || $above < [llength $ys]} {
      if {$above >= [llength $ys] || ($below >= 0 && $y - [lindex $ys $below] <= [lindex $ys $above] - $y)} {
        set row_y [lindex $ys $below]
        incr below -1
      } else {
        set row_y [lindex $ys $above]
        incr above
      }
      if {$best_cost ne "" && abs($row_y - $y) > $best_cost} break
      set index 0
      foreach segment [dict get $space $row_y] {
        set place [segment_place $segment $x $width $site]
        if {$place ne ""} {
          set cost [expr {abs($place + $width / 2.0 - $x) + abs($row_y - $y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $row_y $index $place]
            set best_cost $cost
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "no room for port buffer [$buffer getName]"
    }

    lassign $best row_y index place
    set segments [dict get $space $row_y]
    lassign [lindex $segments $index] row low high used
    lappend used [list $place [expr {$place + $width}]]
    lset segments $index [list $row $low $high $used]
    dict set space $row_y $segments
    $buffer setOrient [$row getOrient]
    $buffer setLocation $place $row_y
    $buffer setPlacementStatus FIRM
    $net setDoNotTouch 1
    incr placed
  }
  puts "port buffers fixed beside their pins: $placed"
}
