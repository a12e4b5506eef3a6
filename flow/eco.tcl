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
set_flow_dont_use
set block [ord::get_db_block]
set out $build/eco
file mkdir $out

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]

# EXTRACTED PARASITICS
# The kit's rules hold one process corner; the same parasitics serve both scenes.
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
extract_wires $out/before.spef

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
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
set added [mend_hold 10 2 HB4xp67_ASAP7_75t_L 150 {estimate_parasitics -global_routing}]
set setup_ends [llength [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
if {$setup_ends > 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 80
}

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
set touched {}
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

# ROUTE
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
