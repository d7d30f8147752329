set level $::env(LEVEL)
set source $::env(ODB)
set target $::env(OUT)
file delete $target

read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]

if {$level eq "spray_tile"} {
  # descriptor pin to the north edge
  set bterm [$block findBTerm {ing_desc[7]}]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin [$tech findLayer M5] $x [expr {[$die yMax] - 300}] [expr {$x + 24}] [$die yMax]
  $bpin setPlacementStatus PLACED
  puts "ing_desc\[7\] moved to the north edge on M5"

  # one scan flop taken off its chain, its scan input back on its own output
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq $output} continue
    $scan_input disconnect
    $scan_input connect $output
    puts "[$inst getName] taken off its scan chain"
    break
  }

  # a plain flop beside the scan flops
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] bad_plain_flop]
  set core [$block getCoreArea]
  $flop setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $flop setPlacementStatus PLACED
  puts "bad_plain_flop added"

  # a supply pin on M7
  set bpin [odb::dbBPin_create [$block findBTerm VDD]]
  set core [$block getCoreArea]
  odb::dbBox_create $bpin [$tech findLayer M7] [$core xMin] [$core yMin] [expr {[$core xMin] + 1000}] [expr {[$core yMin] + 1000}]
  $bpin setPlacementStatus FIRM
  puts "VDD pin added on M7"

  # the taps of the lowest row removed
  set lowest [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [lindex [$inst getLocation] 1] == $lowest} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "$removed taps removed from the row at y $lowest"

  # one logic cell into the pin margin
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(AND|OR|NAND|NOR|INV)} [$master getName]]} continue
    $inst setLocation [expr {[$die xMin] + 108}] [expr {[$die yMin] + 270}]
    $inst setPlacementStatus PLACED
    $inst rename bad_margin_cell
    puts "bad_margin_cell moved into the pin margin"
    break
  }
} elseif {$level eq "spray_top"} {
  # an east tile unmirrored in place
  set inst [$block findInst u_tile5]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "u_tile5 turned to R0"

  # west column 4 um further from the edge, u_tile0 5 um further north
  foreach index {0 1 2 3} {
    set inst [$block findInst u_tile$index]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4000}] [expr {$index ? $y : $y + 5000}]
    $inst setPlacementStatus FIRM
  }
  puts "west column moved east by 4 um and u_tile0 north by 5 um"

  # die 60 um taller
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 60000}]]
  puts "die 60 um taller"

  # a tm_clk flop of chain 66 moved to clk_core
  set clock [[$block findBTerm clk_core] getNet]
  set chain [[$block findBTerm {scan_in[66]}] getNet]
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set flop [$iterm getInst]
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $clock
    puts "[$flop getName] of chain 66 clocked by clk_core"
    break
  }
} else {
  error "unknown level $level"
}

file mkdir [file dirname $target]
write_db $target
