# CLOCK NETS BY ROLE
# A clock net is any net reached from a clock port through buffers, inverters and clock gates. A trunk net drives
# at least one buffer, inverter or clock gate; a leaf net drives only register and macro clock pins.

# Tree cells are the buffers, inverters, delay cells and clock gates of the kit.
proc is_tree_master {master} {
  return [regexp {^(BUF|INV|HB|ICG)} [$master getName]]
}

proc is_gate_master {master} {
  return [string match ICG* [$master getName]]
}

# The input pins of a net that belong to instances (not ports), split into tree-cell inputs and sinks.
proc clock_net_loads {net} {
  set tree {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_tree_master [[$iterm getInst] getMaster]]} {
      lappend tree $iterm
    } else {
      lappend sinks $iterm
    }
  }
  return [list $tree $sinks]
}

# Output net of a tree cell, or NULL.
proc tree_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Every clock net below the clock ports, in tree order.
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {clk_core clk_ring} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    lassign [clock_net_loads $net] tree sinks
    foreach iterm $tree {
      lappend queue [tree_cell_output [$iterm getInst]]
    }
  }
  return [dict values $found]
}

# Leaf nets below a net; through_gates 0 stops at clock gates.
proc clock_leaf_nets {root through_gates} {
  set leaves {}
  set seen {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lassign [clock_net_loads $net] tree sinks
    if {[llength $sinks] > 0} {
      lappend leaves $net
    }
    foreach iterm $tree {
      if {!$through_gates && [is_gate_master [[$iterm getInst] getMaster]]} continue
      lappend queue [tree_cell_output [$iterm getInst]]
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# A name as a timer pattern. Database names already escape the brackets of flattened instances, so only
# brackets that are still bare are escaped here.
proc literal_pattern {name} {
  regsub -all {(^|[^\\])([][])} $name {\1\\\2} escaped
  regsub -all {(^|[^\\])([][])} $escaped {\1\\\2} escaped
  return $escaped
}

proc sta_pin {iterm} {
  return [get_pins [literal_pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Moves the sinks of every net that drives both tree cells and sinks behind a new buffer of their own.
proc split_mixed_clock_nets {buffer} {
  set count 0
  foreach net [clock_nets] {
    lassign [clock_net_loads $net] tree sinks
    if {[llength $tree] == 0 || [llength $sinks] == 0} continue
    set pins {}
    foreach iterm $sinks {
      lappend pins [sta_pin $iterm]
    }
    insert_buffer -buffer_cell $buffer -net [get_nets [literal_pattern [$net getName]]] -load_pins $pins \
      -buffer_name clock_split -net_name clock_split
    incr count
  }
  puts "clock nets: $count nets with both tree cells and sinks were split"
}

# Gives every trunk net the non-default rule and the clock signal type; returns the trunk nets.
proc mark_clock_trunks {rule} {
  set trunks {}
  foreach net [clock_nets] {
    $net setSigType CLOCK
    lassign [clock_net_loads $net] tree sinks
    if {[llength $tree] == 0} continue
    assign_ndr -ndr $rule -net [$net getName]
    lappend trunks $net
  }
  return $trunks
}

# STAGE REPORT
# Cells by flavour, utilization, slack at each corner and skew, with the worst paths.
proc report_stage {out} {
  set block [ord::get_db_block]
  file mkdir $out
  report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
  report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 > $out/hold_paths_fast.txt
  report_checks -path_delay min -scene slow -group_path_count 5 -digits 1 > $out/hold_paths_slow.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
  report_clock_skew -setup -digits 1 > $out/skew.txt
  report_clock_skew -hold -digits 1 >> $out/skew.txt
  report_clock_latency -digits 1 > $out/latency.txt

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flavours {R 0 L 0 SL 0}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set summary [open $out/summary.txt w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cells_by_flavour RVT %d LVT %d SLVT %d" \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]
  puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $flavours SL] / $cells}]]
  puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach scene {slow fast} {
    puts $summary [format "setup_wns_ps_%s %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "setup_tns_ps_%s %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "hold_wns_ps_%s %.1f" $scene [worst_slack -min -scene $scene]]
    puts $summary [format "hold_tns_ps_%s %.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  close $summary
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 600 $out/layout.png
}

# CLOCK PORT PINS
# A clock port's net is a trunk net with the trunk rule, and its wire met the narrower pin in a shape that is
# not a rectangle (Rect Only on M7 at both clock pins, run R4). Each such pin is widened to the rule's width
# on its layer, centred where it was. Returns the nets whose pins were widened, as a dict by name.
proc widen_clock_port_pins {tag} {
  set block [ord::get_db_block]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rule [[$net getNonDefaultRule] getLayerRule $layer]
        if {$rule eq "NULL"} continue
        set width [$rule getWidth]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $coords x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL"} {
          if {$x1 - $x0 >= $width} continue
          set middle [expr {($x0 + $x1) / 2}]
          set x0 [expr {$middle - $width / 2}]
          set x1 [expr {$x0 + $width}]
        } else {
          if {$y1 - $y0 >= $width} continue
          set middle [expr {($y0 + $y1) / 2}]
          set y0 [expr {$middle - $width / 2}]
          set y1 [expr {$y0 + $width}]
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        dict set port_nets [$net getName] $net
        puts "$tag: pin [$bterm getName] on [$layer getName] widened to [expr {$width / double([$block getDbUnitsPerMicron])}] um"
      }
    }
  }
  return $port_nets
}
