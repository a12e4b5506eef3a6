# THRESHOLD-VOLTAGE SWAP ECO ON THE ROUTED DATABASE
# Each flavour of a cell (RVT, LVT, SLVT) has the same footprint and pins, so a swap keeps every routed wire:
# no cell moves and nothing is routed again. It follows the ECO with new cells (flow/eco.tcl and
# flow/eco_route.tcl) and mends what that left without the router:
# - a driver of a pin over its slew or load limit takes the next faster flavour (RVT to LVT, LVT to SLVT);
# - on each setup path under 5 ps at SS, the slowest cell whose output keeps 15 ps of hold at FF takes the next
#   faster flavour;
# - on each hold path under zero at either corner, the LVT or SLVT cell nearest the endpoint whose output
#   keeps at least the setup reserve takes the next slower flavour.
# Timing is read on the routed wires as extracted at the end of flow/eco_route.tcl.
source flow/load_corners.tcl
read_db $build/eco/$design.odb
set_parasitics
source flow/clock_nets.tcl
source flow/hold_mend.tcl
source flow/hold_scenes.tcl
set_flow_dont_use
set block [ord::get_db_block]
set out $build/eco_swap
file mkdir $out

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
if {![file exists $build/eco/after.spef]} {
  error "eco swap: no parasitics of the ECO's routed database ($build/eco/after.spef)"
}
foreach scene {slow fast} {
  read_spef -corner $scene $build/eco/after.spef
}

# Worst slacks, each scene under its own corner's derates for hold (flow/hold_scenes.tcl).
proc swap_figures {tag} {
  set figures {}
  foreach scene {slow fast} {
    lappend figures [format "%s_setup_%s_wns_ps %.1f" $tag $scene [worst_slack -max -scene $scene]]
    set_role_derates [dict get {slow slow fast fast} $scene]
    lappend figures [format "%s_hold_%s_wns_ps %.1f" $tag $scene [worst_slack -min -scene $scene]]
    lappend figures [format "%s_hold_%s_tns_ps %.1f" $tag $scene [total_negative_slack -min -scene $scene]]
    set_role_derates slow
  }
  lappend figures "${tag}_slew_misses [sta::max_slew_violation_count]"
  lappend figures "${tag}_load_misses [sta::max_capacitance_violation_count]"
  return $figures
}

proc flavour_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Swaps a cell to the flavour given, if that master exists and is not barred; returns 1 on a swap.
proc swap_flavour {inst flavour} {
  global dont_use_cells
  set master [get_name [get_lib_cells -of_objects $inst]]
  lassign [flavour_of $master] base
  set name ${base}_ASAP7_75t_$flavour
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return 0 }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} { return 0 }
  }
  replace_cell $inst $name
  return 1
}

set summary [swap_figures before]
puts [join $summary \n]

# SLEWS AND LOADS
set faster {R L L SL}
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  report_check_types -max_slew -max_capacitance -violators > $out/electrical_round$round.txt
  set drivers {}
  set chan [open $out/electrical_round$round.txt]
  foreach line [split [read $chan] \n] {
    if {![string match *(VIOLATED)* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} continue
      close $chan
      error "eco swap: no pin or port '$name' in the electrical report line '$line'"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $chan
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set flavour [lindex [flavour_of [get_name [get_lib_cells -of_objects $inst]]] 1]
    if {![dict exists $faster $flavour]} continue
    incr swapped [swap_flavour $inst [dict get $faster $flavour]]
  }
  puts "eco swap: slew round $round, [dict size $drivers] drivers of pins over a limit, $swapped swapped faster"
  incr slew_swaps $swapped
  if {$swapped == 0} break
}

# SETUP
# A full reroute of the ECO moves every wire, and the block has little setup slack to give (run E13).
set setup_margin 5
set hold_reserve 15
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  # Every path is read before the first swap, which leaves the found paths stale.
  set path_stages {}
  foreach path $paths {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          lappend stages [list [expr {$arrival - $previous}] $cell $pin]
        }
      }
      set previous $arrival
    }
    lappend path_stages [lsort -real -decreasing -index 0 $stages]
  }
  set swapped 0
  set done {}
  foreach stages $path_stages {
    foreach stage $stages {
      lassign $stage delay cell pin
      set name [get_full_name $cell]
      if {[dict exists $done $name]} continue
      set flavour [lindex [flavour_of [get_name [get_lib_cells -of_objects $cell]]] 1]
      if {![dict exists $faster $flavour] || [dict get $faster $flavour] eq $flavour} continue
      set_role_derates fast
      set hold [get_property $pin slack_min]
      set_role_derates slow
      if {$hold < $hold_reserve} continue
      if {[swap_flavour $cell [dict get $faster $flavour]]} {
        dict set done $name 1
        incr swapped
        break
      }
    }
  }
  puts "eco swap: setup round $round, [llength $paths] paths under $setup_margin ps, $swapped cells swapped faster"
  incr setup_swaps $swapped
  if {$swapped == 0} break
}

# HOLD
set slower {SL L L R}
set reserve 15
set hold_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set paths {}
  foreach scene {slow fast} {
    set_role_derates [dict get {slow slow fast fast} $scene]
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        lappend cells $cell
      }
      # The launching register is the path's first cell; its flavour is left alone.
      lappend paths [lrange $cells 1 end]
    }
    set_role_derates slow
  }
  if {[llength $paths] == 0} break
  set swapped 0
  set done {}
  foreach cells $paths {
    foreach cell [lreverse $cells] {
      set name [get_full_name $cell]
      if {[dict exists $done $name]} break
      set flavour [lindex [flavour_of [get_name [get_lib_cells -of_objects $cell]]] 1]
      if {![dict exists $slower $flavour]} continue
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property [lindex $output 0] slack_max] < $reserve} continue
      if {[swap_flavour $cell [dict get $slower $flavour]]} {
        dict set done $name 1
        incr swapped
        break
      }
    }
  }
  puts "eco swap: hold round $round, [llength $paths] paths under zero, $swapped cells swapped slower"
  incr hold_swaps $swapped
  if {$swapped == 0} break
}

lappend summary "eco_swap_slew_swaps $slew_swaps" "eco_swap_setup_swaps $setup_swaps" "eco_swap_hold_swaps $hold_swaps"
set summary [concat $summary [swap_figures after]]
set_role_derates fast
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 > $out/hold_after.txt
set_role_derates slow
write_db $out/$design.odb
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
