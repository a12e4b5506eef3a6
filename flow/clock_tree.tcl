# CORE CLOCK TREE
# A buffer at the clock port drives the centre of the core. From there an H-tree (halves, quadrants, sixteenths)
# reaches up to 64 taps, one in the middle of each tap region (an 8 by 8 grid over the core), at equal wire
# length from the centre. Each tap drives the distribution buffers of its region, and each distribution buffer
# a group of nearby leaf drivers. Every register and macro clock pin is thus eight tree cells below the port.
# Stages, sizes and the skew budget are derived in the specification (Clocking, Clock tree).

proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

# Distribution buffer by load in fF (wire at 0.18 fF/um over 1.5 times the group's half-perimeter).
proc distribution_master {load} {
  foreach {most size} {30 BUFx12f 50 BUFx16f 1000 BUFx24} {
    if {$load <= $most} {
      return ${size}_ASAP7_75t_SL
    }
  }
}

proc input_capacitance {iterm} {
  global input_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists input_capacitances($key)]} {
    set lib_pin [get_lib_pins -quiet */$key]
    set input_capacitances($key) [expr {$lib_pin eq "" ? 1.0 : [get_property [lindex $lib_pin 0] capacitance]}]
  }
  return $input_capacitances($key)
}

# Cuts a list of {iterm x y} into the given number of parts of nearly equal size, halving the longer side.
proc equal_split {points parts} {
  if {$parts <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $parts)}]
  return [concat [equal_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [equal_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Builds the tree above the leaf drivers that sit on the root net. Argument: the number of distribution
# buffers below each tap, more where a region holds more than ten leaf drivers for each.
proc build_core_tree {root size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set width [$core dx]
  set height [$core dy]
  set xc [expr {$x0 + $width / 2}]
  set yc [expr {$y0 + $height / 2}]

  # LEAF DRIVERS
  set leaf_points {}
  set taken {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_tree_master [[$iterm getInst] getMaster]]} {
      error "core tree: [[$iterm getInst] getName] is not a leaf driver"
    }
    lappend leaf_points [pin_point $iterm]
  }

  # ROOT AND H-TREE
  set port [$block findBTerm clk_core]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_net [tree_buffer clock_root BUFx16f_ASAP7_75t_SL $port_x [expr {$y0 + 2 * $dbu}] $root]
  set nodes [list [list clock_centre $root_net $xc $yc $width $height]]
  foreach {split master} {x BUFx16f y BUFx16f h BUFx24 h BUFx16f} {
    set next {}
    foreach node $nodes {
      lassign $node name input x y w h
      set net [tree_buffer $name ${master}_ASAP7_75t_SL $x $y $input]
      set index 0
      switch $split {
        x { set offsets [list [list -1 0] [list 1 0]]; set w [expr {$w / 2}] }
        y { set offsets [list [list 0 -1] [list 0 1]]; set h [expr {$h / 2}] }
        h { set offsets [list [list -1 -1] [list 1 -1] [list -1 1] [list 1 1]]; set w [expr {$w / 2}]; set h [expr {$h / 2}] }
      }
      foreach offset $offsets {
        lassign $offset dx dy
        lappend next [list ${name}_$index $net [expr {$x + $dx * $w / 2}] [expr {$y + $dy * $h / 2}] $w $h]
        incr index
      }
    }
    set nodes $next
  }

  # TAPS AND DISTRIBUTION
  # The taps are the H-tree's last nodes, one in the middle of each region of an 8 by 8 grid. A region without
  # leaf drivers gets no tap.
  set groups 0
  set drivers 0
  set taps 0
  foreach node $nodes {
    lassign $node name input tx ty w h
    set members {}
    foreach point $leaf_points {
      lassign $point - x y
      if {abs($x - $tx) * 2 <= $w && abs($y - $ty) * 2 <= $h && ![dict exists $taken [lindex $point 0]]} {
        lappend members $point
        dict set taken [lindex $point 0] 1
      }
    }
    if {[llength $members] == 0} continue
    set tap_net [tree_buffer clock_tap_$taps BUFx16f_ASAP7_75t_SL $tx $ty $input]
    set region $taps
    incr taps
    set index 0
    set parts [expr {min([llength $members], max($size, int(ceil([llength $members] / 10.0))))}]
    foreach group [equal_split $members $parts] {
      set load 0.0
      foreach point $group {
        set load [expr {$load + [input_capacitance [lindex $point 0]]}]
      }
      set xs [lmap p $group {lindex $p 1}]
      set ys [lmap p $group {lindex $p 2}]
      set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set load [expr {$load + 0.18 * 1.5 * $half_perimeter}]
      lassign [cluster_centre $group] gx gy
      set net [tree_buffer clock_distribution_${region}_$index [distribution_master $load] $gx $gy $tap_net]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
        incr drivers
      }
      incr index
      incr groups
    }
  }
  if {$drivers != [llength $leaf_points]} {
    error "core tree: [expr {[llength $leaf_points] - $drivers}] leaf drivers lie in no tap region"
  }
  puts "core tree: $taps taps, $groups distribution buffers over $drivers leaf drivers"
}

# SIZES BY DELAY
# Each level's cells are sized from the kit's delay tables (scripts/clock_cells.py, input slew 30 ps) so that
# their delays at SS with their loads meet one figure for the level: the delay that the 98th percentile of the
# level's loads reaches with its fastest cell. Cells with lighter loads take a weaker size or a slower flavour.
# No output slew in the tables may pass 42 ps: the routed wire added up to 18 ps to it at the leaves in the tree
# trials, against the 60 ps limit. Leaves are sized first, since their inputs load the level above.
set clock_slew_cap 42
proc model_value {cell corner load column} {
  global clock_cell_model clock_cell_loads
  set values [lindex [dict get $clock_cell_model ${cell}_$corner] $column]
  set previous_load [lindex $clock_cell_loads 0]
  set previous_value [lindex $values 0]
  if {$load <= $previous_load} {
    return $previous_value
  }
  foreach point $clock_cell_loads value $values {
    if {$load <= $point} {
      return [expr {$previous_value + ($value - $previous_value) * ($load - $previous_load) / ($point - $previous_load)}]
    }
    set previous_load $point
    set previous_value $value
  }
  return $previous_value
}

proc model_cells {bases} {
  set cells {}
  foreach base $bases {
    foreach flavour {SL L R} {
      lappend cells ${base}_ASAP7_75t_$flavour
    }
  }
  return $cells
}

# Load of a net in fF: input pins and wire at 0.18 fF/um over 1.3 times the half-perimeter of its pins.
proc net_load {net} {
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] - x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set load [expr {$load + [input_capacitance $iterm]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [expr {$load + 0.18 * 1.3 * $half_perimeter}]
}

# Arguments: the level's name and a list of {instances candidate-cells} pairs that share the level's figure.
proc size_level {level groups} {
  set loads {}
  set fastest {}
  foreach {insts candidates} $groups {
    foreach inst $insts {
      set load [net_load [tree_cell_output $inst]]
      dict set loads $inst $load
      set best ""
      foreach cell $candidates {
        if {[model_value $cell SS $load 1] > $::clock_slew_cap} continue
        set delay [model_value $cell SS $load 0]
        if {$best eq "" || $delay < $best} {
          set best $delay
        }
      }
      if {$best ne ""} {
        lappend fastest $best
      }
    }
  }
  set fastest [lsort -real $fastest]
  set target [lindex $fastest [expr {int(0.98 * ([llength $fastest] - 1))}]]
  set low ""
  set high ""
  set count 0
  foreach {insts candidates} $groups {
    foreach inst $insts {
      set load [dict get $loads $inst]
      set choice ""
      set error ""
      foreach cell $candidates {
        if {[model_value $cell SS $load 1] > $::clock_slew_cap} continue
        set miss [expr {abs([model_value $cell SS $load 0] - $target)}]
        if {$choice eq "" || $miss < $error} {
          set choice $cell
          set error $miss
        }
      }
      # A load that no cell drives under the cap takes the cell with the least slew, and is reported.
      if {$choice eq ""} {
        foreach cell $candidates {
          set slew [model_value $cell SS $load 1]
          if {$choice eq "" || $slew < $error} {
            set choice $cell
            set error $slew
          }
        }
        puts [format "clock sizes: %s drives %.1f fF, %.1f ps of slew at best" [$inst getName] $load $error]
      }
      if {$choice ne [[$inst getMaster] getName]} {
        replace_cell [get_cells [literal_pattern [$inst getName]]] $choice
      }
      set delay [model_value $choice SS $load 0]
      if {$low eq "" || $delay < $low} { set low $delay }
      if {$high eq "" || $delay > $high} { set high $delay }
      incr count
    }
  }
  puts [format "clock sizes: %d %s cells for %.1f ps, modelled %.1f to %.1f ps at SS" $count $level $target $low $high]
}

# Leaf drivers, distribution buffers, taps and the H-tree's last level, bottom up.
proc size_core_tree {root} {
  set block [ord::get_db_block]
  set gates {}
  set buffers {}
  foreach net [clock_leaf_nets $root 1] {
    set inst [[$net getFirstOutput] getInst]
    if {[is_gate_master [$inst getMaster]]} {
      lappend gates $inst
    } else {
      lappend buffers $inst
    }
  }
  set gate_cells [model_cells {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}]
  set buffer_cells [model_cells {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx12f}]
  set tree_cells [model_cells {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx12f BUFx16f BUFx24}]
  size_level leaf [list $gates $gate_cells $buffers $buffer_cells]
  foreach {level pattern} {distribution clock_distribution_* tap clock_tap_*} {
    set insts {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
      }
    }
    size_level $level [list $insts $tree_cells]
  }
}

# TUNING ON THE TIMER
# The tables miss what the loads' wire and the input slews add, so each level is tuned once more on the timer,
# from the taps down: a cell whose output arrives late or early against the level's median takes the candidate
# whose table delay at its load is nearest its present delay less that difference. The tuning reads the slow
# corner with placement parasitics.
proc cell_candidates {inst} {
  if {[is_gate_master [$inst getMaster]]} {
    return [model_cells {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}]
  }
  if {[string match clock_distribution_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    return [model_cells {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx12f BUFx16f BUFx24}]
  }
  return [model_cells {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx12f}]
}

proc tune_level {level insts tolerance} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst $insts {
    set arrival [output_arrival $inst]
    if {$arrival ne ""} {
      lappend arrivals [list $inst $arrival]
    }
  }
  set sorted [lsort -real -index 1 $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set moved 0
  foreach item $arrivals {
    lassign $item inst arrival
    if {abs($arrival - $median) <= $tolerance} continue
    set load [net_load [tree_cell_output $inst]]
    set wanted [expr {[model_value [[$inst getMaster] getName] SS $load 0] - ($arrival - $median)}]
    set choice ""
    set error ""
    foreach cell [cell_candidates $inst] {
      if {[model_value $cell SS $load 1] > $::clock_slew_cap} continue
      set miss [expr {abs([model_value $cell SS $load 0] - $wanted)}]
      if {$choice eq "" || $miss < $error} {
        set choice $cell
        set error $miss
      }
    }
    if {$choice ne "" && $choice ne [[$inst getMaster] getName]} {
      replace_cell [get_cells [literal_pattern [$inst getName]]] $choice
      incr moved
    }
  }
  puts [format "clock tuning: %d %s cells from %.1f to %.1f ps (median %.1f), %d resized" [llength $sorted] $level \
    [lindex $sorted 0 1] [lindex $sorted end 1] $median $moved]
}

# Latest arrival at the loads of a tree cell: register and macro clock pins for a leaf driver, the inputs of the
# next level's cells otherwise.
proc output_arrival {inst} {
  set net [tree_cell_output $inst]
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc tune_core_tree {root tolerance} {
  set block [ord::get_db_block]
  foreach {level pattern} {tap clock_tap_* distribution clock_distribution_*} {
    set insts {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
      }
    }
    tune_level $level $insts $tolerance
  }
  set leaves {}
  foreach net [clock_leaf_nets $root 1] {
    lappend leaves [[$net getFirstOutput] getInst]
  }
  tune_level leaf $leaves $tolerance
  tune_level leaf $leaves $tolerance
}
