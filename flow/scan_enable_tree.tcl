# SCAN ENABLE TREE AND SCAN OUTPUT REPEATERS
# Sourced by flow/eco.tcl after its timing edits. The stages before it leave scan_en untimed, and placement's
# repair buffered its net as chains up to 88 buffers deep (run S9: 6.6 ns at SS, against a shift budget of
# 6 ns). Here the whole net is taken down to its SE pins and built again as a tree by location: clusters of
# sink pins, then clusters of clusters, with repeaters on every branch longer than the wire limit.

# Leaf clusters hold at most 32 pins within 24 um (half perimeter); above them each cell drives at most four.
set scan_tree_wire_limit 40.0
set scan_tree_leaf_span 24.0
set scan_tree_leaf_fanout 32
set scan_tree_fanout 4
set scan_tree_master BUFx12f_ASAP7_75t_R
set scan_tree_repeater BUFx6f_ASAP7_75t_R

# PLACES
# A point is kept inside the core and outside every macro and its halo; legalization follows in flow/eco.tcl.
proc scan_tree_keepouts {} {
  set block [ord::get_db_block]
  set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc scan_tree_point {x y} {
  global scan_tree_boxes
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - 300)}]
  foreach box $scan_tree_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 300)}]
  return [list $x $y]
}

# CELLS AND NETS
proc scan_tree_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan tree: net $name exists already"
  }
  return $net
}

proc scan_tree_cell {master_name name x y in_net} {
  global scan_tree_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "scan tree: cell $name exists already"
  }
  lassign [scan_tree_point $x $y] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out_net [scan_tree_net ${name}_out]
  [$inst findITerm Y] connect $out_net
  incr scan_tree_count
  return $out_net
}

# Repeaters from (x0 y0) to (x1 y1), across then up or down, on branches longer than the limit. Returns the net
# that arrives.
proc scan_tree_wire {net x0 y0 x1 y1 prefix} {
  global scan_tree_wire_limit scan_tree_repeater scan_tree_repeaters
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {(abs($dx) + abs($dy)) / double($dbu)}]
  set count [expr {int(ceil($length / $scan_tree_wire_limit)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {(abs($dx) + abs($dy)) * $step / double($count + 1)}]
    if {$along <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($dx)}]
      set y [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]
    }
    set net [scan_tree_cell $scan_tree_repeater ${prefix}_repeat$step $x $y $net]
    incr scan_tree_repeaters
  }
  return $net
}

# CLUSTERS
# Items are {x y payload}. Each set is halved at the median of its longer side until no part has more than
# the limit, nor a half perimeter over the span (in database units).
proc scan_tree_split {items limit span} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set perimeter [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && ([llength $items] == 1 || $perimeter <= $span)} {
    return [list $items]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  return [concat [scan_tree_split [lrange $items 0 [expr {$half - 1}]] $limit $span] \
    [scan_tree_split [lrange $items $half end] $limit $span]]
}

proc scan_tree_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [scan_tree_point [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A node is {x y level children}; a child of level 0 is a sink pin, of a higher level a node.
proc scan_tree_build {node in_net name} {
  global scan_tree_master
  lassign $node x y level children
  set out_net [scan_tree_cell $scan_tree_master $name $x $y $in_net]
  set index 0
  foreach child $children {
    if {$level == 0} {
      [lindex $child 2] connect $out_net
      continue
    }
    lassign $child cx cy
    set child_name ${name}_$index
    set net [scan_tree_wire $out_net $x $y $cx $cy $child_name]
    scan_tree_build [lindex $child 3] $net $child_name
    incr index
  }
}

# TREE
proc rebuild_scan_enable_tree {} {
  global scan_tree_boxes scan_tree_count scan_tree_repeaters scan_tree_leaf_fanout scan_tree_fanout \
    scan_tree_leaf_span
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]
  set scan_tree_boxes [scan_tree_keepouts]
  set scan_tree_count 0
  set scan_tree_repeaters 0

  # Old buffers and sink pins. Every sink must be a scan or test enable pin, so that taking out the buffers
  # keeps the function.
  set buffers {}
  set sinks {}
  set nets [list $port_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE" && ([string match SDFH* $master] || [string match ICG* $master])} {
        lappend sinks $iterm
      } else {
        error "scan tree: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
      }
    }
  }
  set old_buffers [llength $buffers]

  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm [$out getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $out
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set wire [$port_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }

  # Levels, bottom up
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $x $y $iterm]
  }
  set level 0
  set counts {}
  set span [expr {round($scan_tree_leaf_span * [$block getDbUnitsPerMicron])}]
  set limit $scan_tree_leaf_fanout
  while {$level == 0 || [llength $items] > 1} {
    set nodes {}
    foreach group [scan_tree_split $items $limit $span] {
      lassign [scan_tree_centre $group] x y
      lappend nodes [list $x $y $level $group]
    }
    lappend counts [llength $nodes]
    set items [lmap node $nodes {list [lindex $node 0] [lindex $node 1] {} $node}]
    set span 1000000000
    set limit $scan_tree_fanout
    incr level
  }
  set root [lindex $items 0 3]

  # Cells, top down, from the port
  set box [[lindex [$port getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [scan_tree_wire $port_net $px $py [lindex $root 0] [lindex $root 1] scan_enable_port]
  scan_tree_build $root $net scan_enable_tree

  set report "scan tree: $old_buffers buffers taken out; [llength $sinks] sink pins;\
    nodes by level [join $counts {, }]; $scan_tree_count cells, $scan_tree_repeaters of them repeaters"
  puts $report
  return [list "scan_enable_old_buffers $old_buffers" "scan_enable_sinks [llength $sinks]" \
    "scan_enable_cells $scan_tree_count" "scan_enable_repeaters $scan_tree_repeaters"]
}

# SCAN OUTPUT REPEATERS
# The tree stage reorders each chain, and a chain can end at a flop far from its port; its port net then gets
# repeaters from its driver to the port (run S9: 212.6 ps at scan_out[3] over about 200 um).
proc repeat_scan_outputs {} {
  global scan_tree_boxes scan_tree_count scan_tree_repeaters
  set block [ord::get_db_block]
  set scan_tree_boxes [scan_tree_keepouts]
  set figures {}
  set total 0
  foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set net [$port getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        error "scan outputs: [$port getName] also drives [[$iterm getInst] getName]"
      }
    }
    if {[llength $drivers] != 1} {
      error "scan outputs: [$port getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] found dx dy
    if {!$found} {
      error "scan outputs: no location for the driver of [$port getName]"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set scan_tree_count 0
    set scan_tree_repeaters 0
    set name [string map {[ _ ] {}} [$port getName]]
    $driver disconnect
    set start [scan_tree_net ${name}_driver]
    $driver connect $start
    set arrived [scan_tree_wire $start $dx $dy $px $py ${name}_port]
    if {$arrived eq $start} {
      $driver disconnect
      odb::dbNet_destroy $start
      $driver connect $net
      continue
    }
    # The last repeater drives the port net itself, which keeps its name.
    set last [lindex [$arrived getITerms] 0]
    $last disconnect
    odb::dbNet_destroy $arrived
    $last connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "scan outputs: [$port getName] [expr {(abs($px - $dx) + abs($py - $dy)) / 1000.0}] um from its driver,\
      $scan_tree_repeaters repeaters"
    incr total $scan_tree_repeaters
  }
  return [list "scan_output_repeaters $total"]
}

# FIGURES
# scan_en is timed here for the figures only, as an input of clk_core with no outside delay, and left untimed
# again, so that no later repair in these sessions acts on it. Sign-off times it in shift, at 100 MHz.
proc scan_enable_figures {tag} {
  set port [get_ports scan_en]
  set_input_delay 0 -clock clk_core $port
  set figures {}
  set worst_late 0.0
  set worst_early 1e9
  foreach path [find_timing_paths -from $port -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1] {
    set worst_late [get_property [lindex [get_property $path points] end] arrival]
  }
  foreach path [find_timing_paths -from $port -path_delay min -scene fast -group_path_count 1 -endpoint_path_count 1] {
    set worst_early [get_property [lindex [get_property $path points] end] arrival]
  }
  unset_input_delay -clock clk_core $port
  lappend figures [format "%s_scan_enable_late_arrival_slow_ps %.1f" $tag $worst_late]
  lappend figures [format "%s_scan_enable_early_arrival_fast_ps %.1f" $tag $worst_early]
  return $figures
}
