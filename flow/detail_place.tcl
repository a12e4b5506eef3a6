source flow/load.tcl
read_db $build/stitch/$design.odb
set_parasitics
read_sdc constraints/${design}_func.sdc

# The flow leaves scan_en free, so that its net is buffered and the shift paths are repaired too;
# sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10

# SETUP REPAIR
# Sizing, buffering and LVT swaps for what placement leaves; SLVT stays barred until the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_utilization 70

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS AT THE SLOW CORNER WITH THE OVERLAY
set out $build/place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {R 0 L 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cells_by_flavour RVT %d LVT %d SLVT %d" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
close $summary

write_db $build/place/$design.odb
write_verilog $build/place/$design.v

# LAYOUT PICTURE
# The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 $out/$design.png
