# CLOCK TREES
source flow/load_corners.tcl
read_db $build/place/$design.odb
set_parasitics
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
source $build/overlay/clock_trunk.tcl
source flow/clock_nets.tcl
source flow/clock_leaves.tcl
source flow/clock_tree.tcl
source flow/scan_order.tcl
set block [ord::get_db_block]
set out $build/cts
set_flow_dont_use

# LEAVES (flow/clock_leaves.tcl)
# Clusters of at most 24 registers within 30 um of half-perimeter, about 20 fF at most.
set root [[$block findBTerm clk_core] getNet]
build_clock_leaves $root 24 30 BUFx8_ASAP7_75t_SL

# CORE TREE (flow/clock_tree.tcl)
# Each tap drives four distribution buffers, or one for each leaf driver of a region with fewer.
build_core_tree $root 4

# RING TREE
# The ring node's registers lie near the south pins; the tree builder serves them.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [[[$block findBTerm clk_ring] getNet] getName] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
detailed_placement

# SIZES (flow/clock_tree.tcl)
source $build/lib/clock_cells.tcl
size_core_tree $root
detailed_placement

# TUNING ON THE TIMER (flow/clock_tree.tcl)
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
tune_core_tree $root 3
detailed_placement

# SCAN ORDER BY TREE (flow/scan_order.tcl)
order_scan_chains $core_chains
detailed_placement

# TRUNK AND LEAF NETS
# A net that drives both tree cells and sinks is split: its sinks move behind a new buffer, so that every trunk
# net drives only buffers, inverters and clock gates, and every leaf net only register and macro clock pins.
split_mixed_clock_nets BUFx8_ASAP7_75t_SL
set trunks [mark_clock_trunks clock_trunk]
puts "cts: [llength $trunks] trunk nets get the rule clock_trunk"

# The first repair after these edits stopped with signal 11 in a single session (a stale pin in the timer, run
# C9), so repair runs in a session of its own (flow/cts_repair.tcl).
file mkdir $out
connect_supplies
write_db $out/tree.odb
