# CLOCK GATES AT THE LEAVES
# The plan puts each clock gate in place of a leaf driver, so that a gate's output is a leaf net, and gives an
# enable that covers more registers than one leaf net can drive one gate per leaf cluster. The tree builder
# instead puts the gates on a tree of their own that parts from the register tree at the clock port, with a
# tree below each gate and delay buffers at the head of the register tree to match it (record C7): no clock
# path is common to a free and a gated register, so the derates act on the whole latency of both.
#
# Here, before the tree, the registers of each gate are cut into clusters of at most a leaf's size, by halving
# the longer side at the median until each part is small enough, and each cluster gets a gate of its own,
# placed among its registers. The first cluster keeps the gate from synthesis; the others get copies with the
# same enable and test enable. Each gate leaves the clock, and a register stands in for its clock pin, in its
# place, so that the tree builder builds one tree over the free registers and the gates' places alike. After
# the tree, each gate takes its stand-in's clock net and the stand-in is removed. A leaf net that then drives a
# gate and registers is split (split_mixed_clock_nets), so that the registers beside a gate sit behind a buffer.

# The kit's gate for a leaf of a given number of registers, in the tree cells' flavour.
proc leaf_gate_master {count} {
  foreach {most size} {8 2 16 3 24 4} {
    if {$count <= $most} {
      return ICGx${size}_ASAP7_75t_SL
    }
  }
  return ICGx5_ASAP7_75t_SL
}

# Halves a list of {iterm x y} at the median of its longer side until each part holds at most size entries.
proc gate_cluster_split {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_cluster_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [gate_cluster_split [lrange $sorted $half end] $size]]
}

# Cuts every gate's registers into clusters of at most size, gives each cluster a gate, and puts a stand-in
# register on the clock in each gate's place. Returns a list of {gate stand-in} instance pairs.
proc cluster_clock_gates {size stand_in} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stand_master [$db findMaster $stand_in]
  set pairs {}
  set gates {}
  set copies 0
  set registers 0
  foreach inst [$block getInsts] {
    if {[is_gate_master [$inst getMaster]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set name [$gate getName]
    set clock [[$gate findITerm CLK] getNet]
    set output [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    if {$clock eq "NULL" || $output eq "NULL"} {
      error "gate clusters: $name has no clock or no output"
    }
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_tree_master [$sink getMaster]] || [[$sink getMaster] isBlock]} {
        error "gate clusters: $name drives [$sink getName], not a register"
      }
      set box [$iterm getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr registers
    }
    [$gate findITerm CLK] disconnect
    set index 0
    foreach cluster [gate_cluster_split $points $size] {
      set master [$db findMaster [leaf_gate_master [llength $cluster]]]
      if {$index == 0} {
        set inst $gate
        $inst swapMaster $master
        set net $output
      } else {
        set inst [odb::dbInst_create $block $master ${name}_leaf_$index]
        set net [odb::dbNet_create $block ${name}_leaf_net_$index]
        [$inst findITerm ENA] connect $enable
        [$inst findITerm SE] connect $test_enable
        [$inst findITerm GCLK] connect $net
        foreach point $cluster {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $net setSigType CLOCK
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $cluster {lindex $p 1}]]] / [llength $cluster])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $cluster {lindex $p 2}]]] / [llength $cluster])}]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      set stand [odb::dbInst_create $block $stand_master gate_stand_in_[llength $pairs]]
      [$stand findITerm CLK] connect $clock
      $stand setLocation [expr {$x - [$stand_master getWidth] / 2}] $y
      $stand setPlacementStatus PLACED
      lappend pairs [list $inst $stand]
      incr index
    }
  }
  puts "gate clusters: [llength $gates] gates over $registers registers cut into [llength $pairs] clusters of at\
    most $size ($copies copies)"
  return $pairs
}

# Each gate takes its stand-in's clock. With up 0 the gate goes on the stand-in's own leaf net (run C9); with
# up 1 it goes one level up, onto the input net of the leaf driver that clocked the stand-in, beside that
# driver, so that the gate takes a leaf driver's place in the tree (run C10). A leaf driver left with no load
# is removed. The edits go through the timer's network commands, so that the timing graph keeps up with them;
# the database alone left the timer with a stale pin.
proc attach_clock_gates {pairs up} {
  set moved 0
  set drivers {}
  foreach pair $pairs {
    lassign $pair gate stand
    set net [[$stand findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "gate clusters: [$stand getName] is off the clock after the tree"
    }
    set target $net
    set driver [$net getFirstOutput]
    if {$up && $driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_tree_master [$inst getMaster]] && ![is_gate_master [$inst getMaster]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set target [$input getNet]
            dict set drivers [$inst getName] $inst
            incr moved
          }
        }
      }
    }
    disconnect_pin [get_nets [literal_pattern [$net getName]]] [get_pins [literal_pattern "[$stand getName]/CLK"]]
    connect_pin [get_nets [literal_pattern [$target getName]]] [get_pins [literal_pattern "[$gate getName]/CLK"]]
    delete_instance [get_cells [literal_pattern [$stand getName]]]
  }
  set removed 0
  foreach inst [dict values $drivers] {
    set output [tree_cell_output $inst]
    if {$output ne "NULL" && [llength [lindex [clock_net_loads $output] 0]] == 0 \
        && [llength [lindex [clock_net_loads $output] 1]] == 0} {
      set name [$output getName]
      delete_instance [get_cells [literal_pattern [$inst getName]]]
      delete_net [get_nets [literal_pattern $name]]
      incr removed
    }
  }
  puts "gate clusters: [llength $pairs] gates on the tree, $moved beside the leaf driver of their stand-in;\
    $removed leaf drivers left with no load removed"
}
