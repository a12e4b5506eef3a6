source flow/load.tcl
read_db $build/global_place/$design.odb
set block [ord::get_db_block]

# CLOCK OF A FLOP
# Follows the clock pin's net up through buffers, inverters and clock gates to the port that drives it.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_port $inst] {
    clk_core { lappend core_flops $entry }
    clk_ring { lappend ring_flops $entry }
    default { error "scan: no clock port found for [$inst getName]" }
  }
}

# CHAINS BY LOCATION
# Flops of one clock are cut into stripes of equal count from west to east. A chain climbs the west half of
# its stripe and comes back down the east half, so both its ends lie near the south edge and its scan pins.
proc stripes {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
  }
  return $chains
}

# No chain may end on a synchronizer's first stage, whose output must feed only the second stage in
# functional mode: such a flop is moved ahead of the nearest ordinary flop.
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set ordinary [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $ordinary
  }
  return $chain
}

set chains [concat [stripes $core_flops $core_chains] [stripes $ring_flops $ring_chains]]
set chains [lmap chain $chains {clear_end $chain}]

# STITCHING
# SDFHx cells have QN only, so each flop's scan input takes the inverted state of the one before it.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads loses its drivers, and so on up through the buffers that fed it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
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

set report [open $build/stitch/chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # scan_out is tied low in the RTL until the chain takes it over.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL"} {
    remove_unloaded $tie_net
  }

  puts $report [format "chain %d clock %s length %d first %s last %s" $index [clock_port [lindex $chain 0]] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan: [llength $chains] chains stitched"

write_db $build/stitch/$design.odb
