# ECO ON THE ROUTED DATABASE
# Timing is read with the router's wires extracted. Hold endpoints still under the margin get delay cells, and
# setup endpoints under zero get resized cells (no new buffers, no cloning). Only the new and resized cells
# move; the wires of every net on a cell that was added, resized or moved are taken out, and the incremental
# global route and the detailed router route them again. With nothing to mend, the database passes unchanged.
source flow/load_corners.tcl
set_thread_count 12
read_db $build/route/$design.odb
set_parasitics
source flow/clock_nets.tcl
source flow/hold_mend.tcl
source flow/hold_scenes.tcl
set_flow_dont_use
set block [ord::get_db_block]
set out $build/eco
file mkdir $out

# NET NAMES
source flow/net_names.tcl
set renamed [rename_colliding_nets]

# CLOCK PORT PINS
# The global-route stage widens the clock port pins to the trunk rule's width; a database routed before
# that has them widened here, and their nets routed again.
set port_nets [widen_clock_port_pins eco]

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]

# EXTRACTED PARASITICS
# The kit's rules hold one process corner; the same parasitics serve both scenes. In this session the wires are
# extracted only after the database is written.
proc extract_wires {spef} {
  global kit
  file delete -force $spef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "eco: no parasitics written; the database has no routing"
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}
# The routed wires are extracted in a session of their own (flow/eco_extract.tcl): extraction in this session
# would change them under the detailed router.
if {![file exists $out/before.spef]} {
  error "eco: no parasitics of the routed database ($out/before.spef)"
}
foreach scene {slow fast} {
  read_spef -corner $scene $out/before.spef
}

proc eco_figures {tag} {
  set figures {}
  foreach scene {slow fast} {
    foreach {kind flag} {setup -max hold -min} {
      lappend figures [format "%s_%s_%s_wns_ps %.1f" $tag $kind $scene [worst_slack $flag -scene $scene]]
      lappend figures [format "%s_%s_%s_tns_ps %.1f" $tag $kind $scene [total_negative_slack $flag -scene $scene]]
    }
  }
  return $figures
}
set summary [eco_figures before]
puts [join $summary \n]

# CELLS AS ROUTED
# Master and place of every cell, to find afterwards what the ECO changed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Slews first, then setup: cells are resized (no buffers, clones or pin swaps), so every net keeps its
# extracted wires. Then one round of the hold mend on the extracted figures. There is no global route in this session to
# estimate the new nets from, so the mend does not iterate; the timing after the reroute is read again below.
# The setup reserve is 100 ps here: an HB4xp67 adds well under that at SS, and the figures are extracted.
remove_fillers
global_route -start_incremental
# Slews and loads first, on the extracted wires: the global-route stage judged them on estimates, which read
# 237 ps pins under 100 (run S2). Buffers that this inserts speed some paths up, so hold is mended after it.
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.txt
repair_design -slew_margin 0 -cap_margin 0 -max_utilization 80
set setup_ends [llength [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
if {$setup_ends > 0} {
  report_checks -path_delay max -scene slow -digits 1 -fields {cap slew fanout} > $out/setup_before.txt
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
    -max_utilization 80
}
unset_dont_use [get_lib_cells */HB*]
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 > $out/hold_before.txt
set added [mend_hold 10 1 HB4xp67_ASAP7_75t_L 100 {}]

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
lappend summary "eco_delay_cells $added" "eco_setup_endpoints $setup_ends" "eco_nets_rerouted [dict size $touched]"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
incr renamed [rename_colliding_nets]
lappend summary "eco_nets_renamed $renamed"

# ROUTE
# The detailed router keeps every net that still has its wires (they are its initial routing) and routes the
# nets without: the touched nets and the new ones. Their number is printed first, so that a router pass over
# far more nets shows at once.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr unrouted
}
puts "eco: $unrouted nets without wires before the detailed router"
lappend summary "eco_nets_unrouted $unrouted"
if {[dict size $touched] > 0} {
  detailed_route -output_drc $out/drc.rpt -verbose 1
}
connect_supplies
write_db $out/$design.odb

# TIMING AFTER
extract_wires $out/after.spef
set summary [concat $summary [eco_figures after]]
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
file delete -force $out/before.spef $out/after.spef
