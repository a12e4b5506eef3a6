# GLOBAL ROUTE, REPAIR ON ITS PARASITICS, ANTENNAS
source flow/load_corners.tcl
read_db $build/cts/$design.odb
set_parasitics
source flow/clock_nets.tcl
source flow/hold_mend.tcl
source flow/hold_drive.tcl
source flow/hold_scenes.tcl
source flow/leaf_split.tcl
set_flow_dont_use
set block [ord::get_db_block]
set out $build/global_route
file mkdir $out

# LAYERS
# Trunk nets (clock nets that drive tree cells) take M6 and M7; leaf clock nets and signals take M2 to M7.
# The first route runs before the constraints are read. With clocks defined, the router takes every net of the
# clock network for a clock net and holds the leaf nets to M6 and M7 too, where their pins cannot all be reached.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# MACRO CLOCK DRIVERS
# The tree stage puts each macro's clock driver beside the pin, in the channel where every pin of the macro
# escapes, or inside a mirrored macro for the legalizer to move. The detailed router found no path into the
# pin from there (DRT-0255), so the driver moves to 8 um outside the macro's pin edge, on the pin's row.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match macro_clock_driver_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    if {[$box xMin] + [$box xMax] < [$macro xMin] + [$macro xMax]} {
      set x [expr {[$macro xMin] - 8 * $dbu - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$macro xMax] + 8 * $dbu}]
    }
    $inst setLocation $x [$box yMin]
  }
}

# WIDE LEAF NETS (flow/leaf_split.tcl)
split_wide_leaf_nets 50
detailed_placement

# CLOCK PORT PINS
# Each clock port's net is a trunk net, so its pin takes the trunk rule's width on its layer (flow/clock_nets.tcl).
widen_clock_port_pins "global route"

# FIRST ROUTE
# A few global-route cells beside the fetch table's clock gates stay over capacity in the two-dimensional
# stage, where the gates' trunk nets (double width and spacing) drop to their pins, while the layer
# assignment fits every layer. The route is taken once the iterations stop gaining, and the layer
# overflow printed with it must be zero before detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose -allow_congestion -congestion_iterations 10

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Slews and loads are repaired once, with a 20% slew margin, ahead of setup repair and the hold mend: on
# the routed layout of run R4 the extracted slews reached 237 ps on nets that this stage had read under
# 100 (run S2). A second slew repair after the mend (run G7) put 1,024 buffers into 563 nets and took setup
# from 0 to -22.3 ps and FF hold to -17.8 ps, so the mend comes last.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair_design.rpt

# Setup is repaired to a 15 ps margin: the routed and extracted layout of run S4 read the worst setup path
# 14 ps below this stage's figure (run G8). Buffer removal is left out, since no slew repair follows: in run
# G8 it removed 29 buffers and left one net of 47 loads at 249 ps of slew, the 206 slew misses of run S4.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 78 -skip_buffer_removal
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load\
  misses after setup repair"
# Hold was repaired after the tree on placement parasitics. On global-route parasitics the same repair
# made no progress in 25 minutes on 1,008 endpoints, so only the mend runs here, on what is left.
unset_dont_use [get_lib_cells */HB*]
# Pins with 50 to 150 ps of setup slack take a BUFx2 in place of the delay cell.
mend_hold 10 3 HB4xp67_ASAP7_75t_L 150 {estimate_parasitics -global_routing} {BUFx2_ASAP7_75t_R 50}
# Delay cells whose edge is slow at their load (macro address pins, run S4) get a BUFx2 in front of it.
buffer_slow_delay_cells 90 BUFx2_ASAP7_75t_R 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair_timing.rpt

# ANTENNAS
# The kit has no antenna diode, so violations are repaired by jumpers to a higher layer.
set antenna_violations [check_antennas -report_file $out/antennas_before.txt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  set antenna_violations [check_antennas -report_file $out/antennas.txt]
}
puts "global route: $antenna_violations antenna violations"

check_placement -verbose
estimate_parasitics -global_routing
connect_supplies
write_db $out/$design.odb

# REPORTS
report_stage $out
