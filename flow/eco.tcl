# ECO ON THE ROUTED DATABASE: EDITS
# Timing is read with the router's wires extracted. Hold endpoints still under the margin get delay cells, and
# setup endpoints under zero get resized cells (no new buffers, no cloning). The scan_en net is then built
# again as a tree, and long scan output nets get repeaters (flow/scan_enable_tree.tcl). Only the new and
# resized cells move; the wires of every net on a cell that was added, resized or moved are taken out, and the
# incremental global route gives them guides. This session writes the edited database; flow/eco_route.tcl
# routes it.
source flow/load_corners.tcl
set_thread_count 12
read_db $build/route/$design.odb
set_parasitics
source flow/clock_nets.tcl
source flow/hold_mend.tcl
source flow/hold_drive.tcl
source flow/hold_scenes.tcl
set_flow_dont_use
set block [ord::get_db_block]
set out $build/eco
file mkdir $out

source flow/net_names.tcl

# CLOCK PORT PINS
# The global-route stage widens the clock port pins to the trunk rule's width; a database routed before
# that has them widened here, and their nets routed again.
set port_nets [widen_clock_port_pins eco]

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]

# EXTRACTED PARASITICS
# The routed wires are extracted in a session of their own (flow/eco_extract.tcl): extraction in this session
# would change them under the detailed router.
if {![file exists $out/before.spef]} {
  error "eco: no parasitics of the routed database ($out/before.spef)"
}
foreach scene {slow fast} {
  read_spef -corner $scene $out/before.spef
}

# NET NAMES
# After the parasitics are read: the extraction names nets as the routed database does, and a net renamed
# before reading would have none (run E10: 1,001 SPEF nets not found).
set renamed [rename_colliding_nets]

source flow/eco_figures.tcl
source flow/scan_enable_tree.tcl
set summary [concat [eco_figures before] [scan_enable_figures before]]
puts [join $summary \n]

# CELLS AS ROUTED
# Master and place of every cell, to find afterwards what the ECO changed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# UPSIZING FOR SLEWS AND LOADS
# Pins over their slew or load limit, read from the report's violator lines (a line that names no pin stops the
# stage). Each driver of such a pin takes the next larger equivalent cell of its family and Vt, so that its net
# keeps its extracted wires; no buffer is added. In run E5, repair_design put BUFx2 and BUFx3 wire buffers on
# critical nets here, which this session could not time (they had no wires), and setup fell from -15.9 to
# -56.6 ps after the reroute.
proc electrical_violators {file} {
  set pins {}
  set chan [open $file]
  foreach line [split [read $chan] \n] {
    if {![string match *(VIOLATED)* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} continue
      close $chan
      error "eco: no pin or port '$name' in the electrical report line '$line'"
    }
    dict set pins $name $pin
  }
  close $chan
  return [dict values $pins]
}

proc larger_cell {master} {
  global dont_use_cells
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p][0-9a-z]*_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
    return ""
  }
  set db [ord::get_db]
  set width [[$db findMaster $master] getWidth]
  set own [lindex [get_lib_cells */$master] 0]
  set best ""
  set best_width 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred || ![sta::equiv_cells $own $cell]} continue
    set other [$db findMaster $name]
    if {$other eq "NULL"} continue
    set w [$other getWidth]
    if {$w > $width && ($best eq "" || $w < $best_width)} {
      set best $name
      set best_width $w
    }
  }
  return $best
}

proc upsize_drivers {out rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $out/electrical_round$round.txt
    set pins [electrical_violators $out/electrical_round$round.txt]
    set drivers {}
    foreach pin $pins {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    set largest 0
    set masters {}
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $inst]]
      set cell [larger_cell $master]
      if {$cell eq ""} {
        incr largest
        dict incr masters $master
        continue
      }
      replace_cell $inst $cell
      incr resized
    }
    puts "eco: upsizing round $round, [llength $pins] pins over a limit, [dict size $drivers] drivers,\
      $resized resized, $largest without a larger cell ($masters)"
    incr total $resized
    if {$resized == 0} break
  }
  return $total
}

# EDITS
# Slews first, then setup: cells are resized (no buffers, clones or pin swaps), so every net keeps its
# extracted wires. Then the hold mend on the extracted figures. There is no global route in this session to
# estimate the new nets from, so the mend runs two rounds on the delay cells' own pins; the timing after the
# reroute is read again below. The setup reserve is 100 ps for the HB4xp67, which adds well under that at SS,
# and 50 ps for a BUFx2 (flow/hold_mend.tcl).
remove_fillers
# The placement check also readies the detailed placer, which places each inserted cell; without it,
# insert_buffer at a macro's pin stops the session (signal 8 in the placer's macro test).
check_placement
global_route -start_incremental
# Slews and loads first, on the extracted wires: the global-route stage judged them on estimates, which read
# 237 ps pins under 100 (run S2).
set upsized [upsize_drivers $out 4]
file copy -force $out/electrical_round1.txt $out/electrical_before.txt
set setup_ends [llength [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
if {$setup_ends > 0} {
  report_checks -path_delay max -scene slow -digits 1 -fields {cap slew fanout} > $out/setup_before.txt
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
    -max_utilization 80
}
unset_dont_use [get_lib_cells */HB*]
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 > $out/hold_before.txt
# The margin is 5 ps: this view read 3.6 ps more hold miss at FF than sign-off on the same database (W1 against
# S6), and at 10 ps run E9 put in 677 delay cells for 25 endpoints under zero.
set added [mend_hold 5 2 HB4xp67_ASAP7_75t_L 100 {} {BUFx2_ASAP7_75t_R 50}]
incr added [buffer_slow_delay_cells 90 BUFx2_ASAP7_75t_R 50]

# SCAN ENABLE TREE AND SCAN OUTPUTS
# After the timing edits, which read the extracted wires: the new nets have none until they are routed.
set summary [concat $summary [rebuild_scan_enable_tree] [repeat_scan_outputs]]

# PLACEMENT OF THE CHANGED CELLS
# Cells that kept their master stay where they are routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF THE TOUCHED NETS
set touched $port_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}


foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added delay cells, $setup_ends setup endpoints under zero before the resizing,\
  [dict size $touched] nets to route again"
lappend summary "eco_upsized_drivers $upsized" "eco_delay_cells $added" "eco_setup_endpoints $setup_ends" "eco_nets_rerouted [dict size $touched]"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
incr renamed [rename_colliding_nets]
lappend summary "eco_nets_renamed $renamed"

# HAND-OVER TO THE ROUTER SESSIONS
# The detailed router runs in sessions of its own (flow/eco_route.tcl), so that a router stop can be followed
# by a fresh start from this database; the global router's guides are written with it.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr unrouted
}
puts "eco: $unrouted nets without wires before the detailed router"
lappend summary "eco_nets_unrouted $unrouted"
write_db $out/edited.odb
set file [open $out/summary_edit.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
