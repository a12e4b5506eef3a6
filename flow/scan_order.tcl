# SCAN ORDER BY TREE
# The chains are stitched by location before the tree. A link between flops whose clocks part high in the tree
# carries the early and late derates of the whole unshared part, which made 16,038 endpoints short of hold in
# run C20. Once the tree is built, each chain keeps its flops but takes them in tree order: by distribution
# buffer, then by leaf driver, each group where its flops lay in the old order, so that most links stay inside
# one leaf and the chain still runs where it did.

# The next flop on a chain from a net, through buffers that placement repair put on it.
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The flops of chain index in order, from its scan_in port.
proc scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set inst [scan_successor $net]
    if {$inst eq ""} break
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $chain
}

# Tree cell that drives a cell's clock pin, and the one above it.
proc clock_drivers {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [[$net getFirstOutput] getInst]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [list $leaf [[[$iterm getNet] getFirstOutput] getInst]]
    }
  }
  return [list $leaf $leaf]
}

proc order_chain {chain} {
  set keys {}
  set position 0
  foreach inst $chain {
    lassign [clock_drivers $inst] leaf group
    dict lappend group_positions [$group getName] $position
    dict lappend leaf_positions [$leaf getName] $position
    lappend keys [list $inst [$group getName] [$leaf getName] $position]
    incr position
  }
  set ranked {}
  foreach key $keys {
    lassign $key inst group leaf position
    set group_rank [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $group_positions $group]] \
      [double [llength [dict get $group_positions $group]]]]
    set leaf_rank [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $leaf_positions $leaf]] \
      [double [llength [dict get $leaf_positions $leaf]]]]
    lappend ranked [list $inst $group_rank $leaf_rank $position]
  }
  set ranked [lsort -real -index 3 $ranked]
  set ranked [lsort -real -index 2 $ranked]
  set ranked [lsort -real -index 1 $ranked]
  return [lmap item $ranked {lindex $item 0}]
}

proc double {value} {
  return [expr {double($value)}]
}

# Restitches the core chains 0 to count-1; returns the links that leave a leaf before and after.
proc order_scan_chains {count} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [scan_chain $index]
    set ordered [clear_end [order_chain $chain]]
    if {[llength $ordered] != [llength $chain]} {
      error "scan order: chain $index lost flops"
    }
    foreach old [lrange $chain 0 end-1] new [lrange $chain 1 end] {
      if {[lindex [clock_drivers $old] 0] ne [lindex [clock_drivers $new] 0]} { incr before }
    }
    foreach old [lrange $ordered 0 end-1] new [lrange $ordered 1 end] {
      if {[lindex [clock_drivers $old] 0] ne [lindex [clock_drivers $new] 0]} { incr after }
    }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set old_nets {}
    foreach inst $ordered {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lappend old_nets [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    foreach old [lsort -unique $old_nets] {
      remove_unloaded $old
    }
  }
  puts "scan order: $before links left a leaf before, $after after"
}

# No chain may end on a synchronizer's first stage (as in flow/scan_stitch.tcl).
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} break
  }
  if {$index != $last} {
    set ordinary [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $ordinary
  }
  return $chain
}

# A net left without loads loses its drivers, and so on up through the buffers that fed it (as in
# flow/scan_stitch.tcl).
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}
