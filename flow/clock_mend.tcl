# CLOCK MENDS ON THE ROUTED DATABASE
# Clock nets must switch within 60 ps at SS and FF, and some nets of the built trees only show their slew on
# routed wires:
# - a clock port whose only load stands more than 40 um away gets a buffer of that load's cell beside the port;
# - a leaf buffer whose farthest sink is more than 40 um away moves to the middle of its sinks;
# - a trunk net whose farthest load stands more than 80 um from its driver gets a repeater of the driver's cell
#   halfway between the driver and the centre of its loads. On M6 and M7 the wire's own resistance then sets the
#   slew, so a larger driver gains little, and a detour of the router adds to it with the square of the length.
# The port budgets follow the registers' mean arrival, so they absorb the latency that these cells add.
#
# The stage reads the threshold-voltage swap (flow/eco_swap.tcl). Only the new and moved cells are placed; their
# nets lose their wires and get guides from the incremental global route, and the detailed router routes them
# on the otherwise routed layout. The router can stop with DRT-1231 (a pin without an access point) on a net that
# the stage did not touch: every pin that it names loses the wires of its net and of every other net on its
# cell, the edited database is written again, and the session exits with code 3, so that flow.mk starts a fresh
# one on the edited database (CLOCK_MEND_ATTEMPT above 1).
source flow/load_corners.tcl
set_thread_count 12
set out $build/clock_mend
file mkdir $out
set attempt $::env(CLOCK_MEND_ATTEMPT)
source flow/clock_nets.tcl
source flow/hold_scenes.tcl
source flow/eco_figures.tcl
set summary {}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# Centre of a port's first pin box, in database units.
proc port_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "clock mend: port [$bterm getName] has no pin shape"
}

if {$attempt == 1} {
  read_db $build/eco_swap/$design.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {40 * $dbu}]
  set repeat_limit [expr {80 * $dbu}]
  # The same layers as the global-route stage: trunk nets on M6 and M7.
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  check_placement

  global_route -start_incremental

  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  set touched {}
  set added {}
  foreach port {clk_core clk_ring} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "clock mend: $port drives [llength $loads] pins; the tree builder gives a clock port one root"
    }
    set root_pin [lindex $loads 0]
    set root [$root_pin getInst]
    lassign [port_centre $bterm] px py
    set box [$root_pin getBBox]
    set rx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($rx - $px) + abs($ry - $py)}]
    lappend summary [format "port_%s_root_distance_um %.1f" $port [expr {double($distance) / $dbu}]]
    if {$distance <= $limit} continue

    set master [$root getMaster]
    set name clkbuf_port_$port
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block clknet_port_$port]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    $root_pin disconnect
    $root_pin connect $new_net
    # Beside the port, in the core's nearest row; the detailed placer takes it to the nearest free sites.
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($px - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($py, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$new_net getName]
    lappend added $inst
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
    lappend summary "port_${port}_buffer [$master getName]"
  }
  lappend summary "port_buffers [llength $added]"

  # LEAF BUFFERS FAR FROM THEIR SINKS
  set moved {}
  foreach net [clock_nets] {
    lassign [clock_net_loads $net] tree sinks
    if {[llength $tree] > 0 || [llength $sinks] == 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [is_gate_master [[$driver getInst] getMaster]]} continue
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    set sx 0
    set sy 0
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
      incr sx $x
      incr sy $y
    }
    if {$farthest <= $limit} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    set x [expr {$sx / [llength $sinks] - [$master getWidth] / 2}]
    set y [expr {$sy / [llength $sinks] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
    lappend summary [format "leaf_%s_farthest_sink_um %.1f" [$inst getName] [expr {double($farthest) / $dbu}]]
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        dict set touched [$other getName] $other
      }
    }
  }
  lappend summary "leaf_buffers_moved [llength $moved]"

  # REPEATERS ON LONG TRUNK NETS
  # A trunk net whose farthest load stands more than 80 um from its driver gets a buffer of the driver's cell
  # halfway between the driver and the centre of its loads, and the buffer takes over every load. The nets
  # that the port buffers drive are among them.
  set repeaters {}
  foreach net [clock_nets] {
    lassign [clock_net_loads $net] loads sinks
    if {[llength $loads] == 0 || [llength $sinks] > 0 || [$net getBTermCount] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [is_gate_master [$driver getMaster]]} continue
    lassign [net_driver_location $net] dx dy
    set farthest 0
    set sx 0
    set sy 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
      incr sx $x
      incr sy $y
    }
    if {$farthest <= $repeat_limit} continue
    lappend summary [format "trunk_%s_farthest_load_um %.1f" [$net getName] [expr {double($farthest) / $dbu}]]
    set master [$driver getMaster]
    set x [expr {($dx + $sx / [llength $loads]) / 2 - [$master getWidth] / 2}]
    set y [expr {($dy + $sy / [llength $loads]) / 2 - [$master getHeight] / 2}]
    set inst [odb::dbInst_create $block $master [$driver getName]_repeater]
    set new_net [odb::dbNet_create $block [$net getName]_repeated]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$new_net getName]
    lappend repeaters $inst
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
  }
  lappend summary "trunk_repeaters [llength $repeaters]"
  set added [concat $added $repeaters]

  set changed [concat $added $moved]
  if {[llength $changed] > 0} {
    set locked {}
    foreach inst $placed {
      if {$inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
      lassign [$inst getLocation] x y
      puts [format "clock mend: %s at (%.3f, %.3f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend summary [format "%s_at_um %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach net [dict values $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    connect_supplies
  }
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  write_db $out/edited.odb
  set file [open $out/summary_edit.txt w]
  puts $file [join $summary \n]
  close $file
} else {
  read_db $out/edited.odb
  set block [ord::get_db_block]
  set file [open $out/summary_edit.txt]
  set summary [split [string trim [read $file]] \n]
  close $file
}

# DETAILED ROUTE OF THE NETS WITHOUT WIRES
set unrouted 0
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr unrouted
}
puts "clock mend: attempt $attempt, $unrouted nets without wires before the detailed router"
lappend summary "clock_mend_attempt $attempt" "clock_mend_nets_unrouted $unrouted"
if {$unrouted > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
  set router_output [utl::teeStringEnd]
  if {$failed} {
    if {![string match *DRT-1231* $message] && ![string match *DRT-1231* $router_output]} {
      error $message
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_output]
    if {[llength $pins] == 0} {
      error "clock mend: the router stopped on DRT-1231 but no pin name was read from its output: $message"
    }
    set nets {}
    set names {}
    foreach {line pin_name} $pins {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "clock mend: DRT-1231 names pin '$pin_name', whose cell is not in the database"
      }
      lappend names $pin_name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![signal_net $net]} continue
        dict set nets [$net getName] $net
      }
    }
    set count 0
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    write_db $out/edited.odb
    set file [open $out/restarts.txt a]
    puts $file "attempt $attempt: DRT-1231 at [join $names {, }]; $count nets lose their wires"
    close $file
    exit 3
  }
}
check_antennas -report_file $out/antennas.txt
write_db $out/$design.odb

# TIMING AFTER
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set spef $out/after.spef
file delete -force $spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "clock mend: no parasitics written"
}
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
# Slew at the port's loads and, behind a port buffer, at the root: the worst of both corners.
foreach port {clk_core clk_ring} {
  set pins {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend pins $iterm
    set inst [$iterm getInst]
    if {[string match clkbuf_port_* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend pins $load }
      }
    }
  }
  foreach iterm $pins {
    set pin [sta_pin $iterm]
    lappend summary [format "slew_ps %s %.1f" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
# Worst slew over the register and macro clock pins.
set worst 0
set worst_pin ""
foreach net [clock_nets] {
  lassign [clock_net_loads $net] tree sinks
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
lappend summary [format "clock_pin_slew_worst_ps %s %.1f" $worst_pin $worst]
# Worst slew over the loads of the trunk nets.
set worst 0
set worst_pin ""
foreach net [clock_nets] {
  foreach iterm [lindex [clock_net_loads $net] 0] {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
lappend summary [format "trunk_slew_worst_ps %s %.1f" $worst_pin $worst]
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
set summary [concat $summary [eco_figures after]]
report_clock_latency -digits 1 > $out/latency.txt
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
