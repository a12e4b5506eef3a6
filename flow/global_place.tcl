source flow/load.tcl
read_db $build/pdn/$design.odb
set_parasitics
read_sdc constraints/${design}_func.sdc

# The flow leaves scan_en free, so that its net is buffered and the shift paths are repaired too;
# sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# REPAIR CELLS
# Repair before the clock tree uses RVT and LVT; SLVT is left to timing repair after the tree.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

write_db $build/global_place/$design.odb
