# LEAF CLUSTERS
# Every register and macro clock pin of clk_core hangs on a leaf net whose driver is either a clock gate (gated
# registers) or a leaf buffer (free registers and macros). Gate and buffer are paired by load so that their delays
# match at both corners, and both sit at the same depth below the tree (flow/clock_tree.tcl). The sizes and the
# pairing are derived in the specification (Clocking, Delay matching).

# Pairs of gate and buffer by the cluster's estimated load in fF, each about 30 ps at SS with its load.
proc leaf_cells {load} {
  foreach {most gate buffer} {4.5 ICGx1 BUFx2 8 ICGx2 BUFx3 12 ICGx3 BUFx3 16 ICGx4 BUFx5 1000 ICGx5 BUFx5} {
    if {$load <= $most} {
      return [list ${gate}_ASAP7_75t_SL ${buffer}_ASAP7_75t_SL]
    }
  }
}

# Pin load of a leaf: clock pin capacitance and wire at the cluster's half-perimeter (flop pins 0.46 fF, wire
# 0.2 fF/um estimated on M2 and M3).
proc leaf_load {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [expr {0.46 * [llength $points] + 0.2 * $span}]
}

# Halves a list of {iterm x y} at the median of its longer side until each part holds at most size entries and
# spans at most span dbu in half-perimeter.
proc leaf_split {points size span} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [leaf_split [lrange $sorted $half end] $size $span]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cluster_centre {cluster} {
  set count [llength $cluster]
  set x [expr {round(double([::tcl::mathop::+ {*}[lmap p $cluster {lindex $p 1}]]) / $count)}]
  set y [expr {round(double([::tcl::mathop::+ {*}[lmap p $cluster {lindex $p 2}]]) / $count)}]
  return [list $x $y]
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# Builds the leaves of the root net. Registers behind each gate are cut into clusters, each with a copy of the
# gate that keeps its enable and test enable; free registers are cut into clusters over the whole core, each
# with a leaf buffer. Macro clock pins each get a leaf buffer of their own. Every leaf driver is left on the
# root net, for the tree to take over.
proc build_clock_leaves {root size span macro_buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set span_dbu [expr {round($span * $dbu)}]
  set gates {}
  set free {}
  set macros {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate_master [$inst getMaster]]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[is_tree_master [$inst getMaster]]} {
      error "clock leaves: [$inst getName] is a tree cell on [$root getName] before the tree"
    } else {
      lappend free [pin_point $iterm]
    }
  }

  # GATED CLUSTERS
  set gate_count 0
  set gated 0
  foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_tree_master [$sink getMaster]] || [[$sink getMaster] isBlock]} {
        error "clock leaves: $name drives [$sink getName], not a register"
      }
      lappend points [pin_point $iterm]
    }
    set index 0
    foreach cluster [leaf_split $points $size $span_dbu] {
      set master [$db findMaster [lindex [leaf_cells [leaf_load $cluster]] 0]]
      if {$index == 0} {
        set inst $gate
        $inst swapMaster $master
        set net $output
      } else {
        set inst [odb::dbInst_create $block $master ${name}_leaf_$index]
        set net [odb::dbNet_create $block ${name}_leaf_net_$index]
        [$inst findITerm CLK] connect $root
        [$inst findITerm ENA] connect $enable
        [$inst findITerm SE] connect $test_enable
        [$inst findITerm GCLK] connect $net
        foreach point $cluster {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $net
        }
      }
      $net setSigType CLOCK
      place_at $inst {*}[cluster_centre $cluster]
      incr index
      incr gate_count
      incr gated [llength $cluster]
    }
  }

  # FREE CLUSTERS
  set index 0
  foreach cluster [leaf_split $free $size $span_dbu] {
    set master [lindex [leaf_cells [leaf_load $cluster]] 1]
    set buffer [odb::dbInst_create $block [$db findMaster $master] clock_leaf_$index]
    set net [odb::dbNet_create $block clock_leaf_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    place_at $buffer {*}[cluster_centre $cluster]
    incr index
  }

  # MACRO CLOCK PINS
  # Each driver sits 8 um outside the macro's pin edge, on the pin's row, where the router can reach the pin.
  set macro_index 0
  foreach iterm $macros {
    set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] macro_clock_driver_$macro_index]
    set net [odb::dbNet_create $block macro_clock_leaf_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    if {[$box xMin] + [$box xMax] < [$macro xMin] + [$macro xMax]} {
      set x [expr {[$macro xMin] - 8 * $dbu - [[$buffer getMaster] getWidth] / 2}]
    } else {
      set x [expr {[$macro xMax] + 8 * $dbu + [[$buffer getMaster] getWidth] / 2}]
    }
    place_at $buffer $x [$box yMin]
    [$buffer findITerm A] connect $root
    incr macro_index
  }
  puts "clock leaves: [llength $gates] gates over $gated registers in $gate_count gated leaves;\
    [llength $free] free registers in $index leaves; $macro_index macro clock pins with drivers of their own"
}

