# Every flop becomes the kit's scan flop. SDFHx1 has QN only, like the DFFHQNx1 that
# synthesis maps to, so data and polarity carry over unchanged. Until the chains are
# stitched by location, each scan input takes its own flop's output, so that no scan
# input floats and every one is a timed endpoint.
proc scan_swap {enable_port} {
  global scan_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $scan_master]
  set enable [$block findNet $enable_port]
  if {$master eq "NULL" || $enable eq "NULL"} {
    error "scan swap needs $scan_master and net $enable_port"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan]
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst getMaster] ne $master && [string match {DFF*} $master_name]} {
      incr left
    }
  }
  if {$left} {
    error "$left flops have no scan twin"
  }
  puts "scan swap: $swapped flops to $scan_master"
  return $swapped
}

# The clock port that a register's clock pin comes from, through buffers, inverters
# and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach pin {A CLK} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The buffer that a port's net meets, when that is all it meets, else NULL
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# A new buffer beside a port's pin, inside the core. Detailed placement legalizes it.
proc new_port_buffer {bterm} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set base [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master scan_port_buffer_$base]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that a chain's first flop takes from its scan input. buffer_ports skips inputs
# that nothing reads, and the chains are stitched after it, so the buffer is made here
# when the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  set buffer [port_buffer $net]
  if {$buffer ne "NULL"} {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$buffer getName]_out]
      [$buffer findITerm Y] connect $output
    }
    return $output
  }
  if {[llength [$net getITerms]]} {
    error "scan input $name already meets logic"
  }
  set buffer [new_port_buffer $bterm]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [$buffer getName]_out]
  [$buffer findITerm Y] connect $output
  return $output
}

# An output port takes the last flop's output through a buffer beside its pin. The port's
# own buffer is kept where buffer_ports made one, and whatever drove it before (the RTL's
# constant) is removed if nothing else reads it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm connect $port_net
  }
  set buffer NULL
  set old NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      set old [[$buffer findITerm A] getNet]
    } else {
      set old $port_net
    }
  }
  if {$buffer eq "NULL"} {
    if {$old ne "NULL"} {
      $bterm disconnect
      set port_net [odb::dbNet_create $block ${name}_port]
      $bterm connect $port_net
    }
    set buffer [new_port_buffer $bterm]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net

  # the constant that drove the port before
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {!$readers} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

# buffer_ports skips the scan enable, which the func constraints hold constant, so it gets
# its buffer beside its pin here.
proc buffer_enable_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [port_buffer $net] ne "NULL"} {
    return
  }
  set loads [$net getITerms]
  set buffer [new_port_buffer $bterm]
  set output [odb::dbNet_create $block [$buffer getName]_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts "scan enable $name: buffer for [llength $loads] loads"
}

# The index in a list of {inst x y} of the flop nearest a port's pin, leaving out
# synchronizers' first stages, on which no chain may end
proc nearest_flop {flops port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port not found"
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    if {![string match {*reset_sync*stage1*} [$inst getName]]} {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no flop for scan port $port"
  }
  return $best
}

# Chains of one clock domain, cut into stripes from west to east. Each chain runs from
# north to south through its stripe in a serpentine of 10 um rows, so that it starts
# near the scan inputs on the north, ends near the scan outputs on the south, and each
# link is short. A chain never ends on a synchronizer's first stage.
proc stitch_chains {domain chains} {
  global scan_master
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    if {[clock_source [$inst findITerm CLK]] ne $domain} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "$count flops on $domain for [llength $chains] chains"
  }

  # Each chain ends at the free flop of its domain nearest its scan output, so that the path
  # to the pin is short. The top's own registers lie mostly in the north band, and a stripe
  # that ended there drove its output pin across the die. Likewise each chain starts at the
  # free flop nearest its scan input: a stripe's northmost row may lie far from the pin, and
  # the input budget (700 ps then) left a long wire into the chain's first flop (R28, R29).
  set ends [dict create]
  set heads [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set best [nearest_flop $flops $scan_out]
    dict set ends $scan_out [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
    set best [nearest_flop $flops $scan_in]
    dict set heads $scan_in [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
  }

  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  set row_pitch [expr {10 * [$block getDbUnitsPerMicron]}]
  set north [[$block getDieArea] yMax]

  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set stripe [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    incr index
    set ordered {}
    foreach flop $stripe {
      lassign $flop inst x y
      set row [expr {($north - $y) / $row_pitch}]
      lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]
    set insts [list [dict get $heads $scan_in] {*}[lmap flop $ordered {lindex $flop 0}] \
      [dict get $ends $scan_out]]

    set previous [port_net $scan_in]
    foreach inst $insts {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port $scan_out $previous
    puts "scan chain $scan_in to $scan_out: [llength $insts] flops on $domain"
  }
}

# The scan enable's tree after electrical repair, with no net driving more than max_loads
# sinks: the sinks of a larger net are cut into groups by halving along the longer side, and
# each group gets a buffer at its centre. On R29's routed tile the repair had left nets of
# up to 82 scan-enable pins over 17 by 14 um, and 30 of those pins read up to 0.352 ns of
# slew at sign-off against 0.32 ns.
proc split_enable_nets {name max_loads cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "split_enable_nets: no cell $cell"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "split_enable_nets: no port $name"
  }
  set queue [list [$bterm getNet]]
  set split 0
  set added 0
  set nets 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr nets
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match {BUF*} $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $max_loads} continue
    incr split
    foreach group [split_groups $sinks $max_loads] {
      set xs 0
      set ys 0
      foreach sink $group {
        set xs [expr {$xs + [lindex $sink 1]}]
        set ys [expr {$ys + [lindex $sink 2]}]
      }
      set n [llength $group]
      set buffer [odb::dbInst_create $block $master enable_split_$added]
      set out [odb::dbNet_create $block enable_split_${added}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
      }
      $buffer setLocation [expr {$xs / $n}] [expr {$ys / $n}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "scan enable $name: $nets nets, $split over $max_loads sinks, split by $added buffers"
  return $added
}

# groups of at most max_loads from a list of {iterm x y}, halving along the longer side
proc split_groups {sinks max_loads} {
  if {[llength $sinks] <= $max_loads} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_groups [lrange $sorted $half end] $max_loads]]
}
