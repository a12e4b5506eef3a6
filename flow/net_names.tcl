# NET NAMES
# insert_buffer numbers the buffer and its new net alike when both take one prefix (clock_split, hold_mend),
# so a net and an instance share a name. In a SPEF a net's inner node NAME:N then reads as a pin of that
# instance, and the timer drops it (STA-1652). Such nets take the suffix _net.
proc rename_colliding_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set count 0
  foreach net [$block getNets] {
    if {[dict exists $names [$net getName]]} {
      $net rename "[$net getName]_net"
      incr count
    }
  }
  puts "net names: $count nets renamed apart from instances"
  return $count
}
