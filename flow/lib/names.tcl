# net names for extraction, sourced after flow/lib/open.tcl

# A net that bears an instance's name has its internal SPEF nodes (NET:N) read as that
# instance's pins, which do not exist: the reader drops them with STA-1652 and the net's
# extracted network falls apart. The top's clock stage names each trunk and tap net after its
# buffer (1,001 such nodes on R34's routed top), so such nets are renamed before extraction.
proc rename_nets_like_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "cannot rename net $name: $new exists"
    }
    $net rename $new
    incr renamed
  }
  puts "nets renamed apart from instances: $renamed"
  return $renamed
}
