# CLOCK TREE STAGE, REPAIR SESSION
source flow/load_corners.tcl
read_db $build/cts/tree.odb
set_parasitics
source flow/clock_nets.tcl
source flow/hold_mend.tcl
set block [ord::get_db_block]
set out $build/cts
set_flow_dont_use

# REPAIR WITH THE TREE BUILT
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
file mkdir $out
report_clock_skew -setup -digits 1 > $out/skew_before_repair.txt
report_worst_slack -max -digits 1 >> $out/skew_before_repair.txt
report_worst_slack -min -digits 1 >> $out/skew_before_repair.txt

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75
# Hold margin: 10 ps for the fast corner's lower early derate, which the session does not load.
# Hold repair may use the kit's delay cells, which the general bar on *xp* cells would hide. About one scan
# shift path in two needs a hold buffer at the fast corner, so the buffer budget is set above the default.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -max_utilization 78
# On the old tree database this left 1,050 endpoints under the margin and the mend added 1,096 delay cells
# in three rounds: hold then +20.9 ps at SS and +5.6 ps at FF, setup unchanged (record C7).
mend_hold 10 4 HB4xp67_ASAP7_75t_L 150 {estimate_parasitics -placement}
# The delay cells are weak drivers: their slews are repaired before the cells are legalized.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

connect_supplies
write_db $out/$design.odb

# REPORTS
report_stage $out
