# TRIAL: CLOCK GATES AT THE LEAVES, TREE SESSION (flow/gate_clusters.tcl; runs C9 and C10)
# The tree stage of flow/cts.tcl with the gates cut into leaf clusters before the tree and put back after it.
# It is not part of the flow: make trial-cts-gates runs it from the placed database into its own folder, and
# flow/trial_cts_gates_repair.tcl repairs the result in a second session (in one session the first repair
# after the edits stopped on a stale pin of the timer, signal 11 in repair_design).
# GATE_UP: 0 puts each gate on its stand-in's leaf net (C9), 1 beside the stand-in's leaf driver (C10).
source flow/load_corners.tcl
read_db $build/place/$design.odb
set_parasitics
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
source $build/overlay/clock_trunk.tcl
source flow/clock_nets.tcl
source flow/hold_mend.tcl
source flow/gate_clusters.tcl
set block [ord::get_db_block]
set out $build/trial_cts_gates_$::env(GATE_UP)
set_flow_dont_use

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the macros on a tree of their own, clocked well before the registers that
# they talk to. Their clock pins leave the clock net here and join the nearest register leaf after the tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"
set gate_pairs [cluster_clock_gates 24 DFFHQNx1_ASAP7_75t_L]

# TREES
# Clock wires are estimated on M5, between the trunk layers and the leaf layers. The tree cells are SLVT: on the
# placed database of run P5 the tree alone had 115.8 ps of skew at SS and at most 436 ps of latency, against
# 143.5 and 510 with LVT cells (record C7). They are about 4,200 cells, well inside the SLVT share.
# Dummy loads are left out: an inverter hung on a leaf net would make it a trunk net by the layer rule.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets
attach_clock_gates $gate_pairs $::env(GATE_UP)

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a leaf driver of its own beside the pin, fed from the input net of the nearest
# register leaf driver, so that the macro is clocked with the registers around it.
set drivers {}
set index 0
foreach item $macro_clock_pins {
  lassign $item iterm root_name
  if {![dict exists $drivers $root_name]} {
    dict set drivers $root_name [leaf_drivers [$block findNet $root_name]]
  }
  lassign [nearest_leaf_driver [dict get $drivers $root_name] $iterm] driver distance
  if {$driver eq ""} {
    error "cts: no leaf driver of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set input_net [lindex $driver 1]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] macro_clock_driver_$index]
  set net [odb::dbNet_create $block macro_clock_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

# TRUNK AND LEAF NETS
# A net that drives both tree cells and sinks is split: its sinks move behind a new buffer, so that every trunk
# net drives only buffers, inverters and clock gates, and every leaf net only register and macro clock pins.
split_mixed_clock_nets BUFx8_ASAP7_75t_SL
set trunks [mark_clock_trunks clock_trunk]
puts "cts: [llength $trunks] trunk nets get the rule clock_trunk"

file mkdir $out
connect_supplies
write_db $out/tree.odb
