source flow/load.tcl
read_db $::env(FINISH_IN)

# A net that shares its name with an instance would read as that instance's pin in the SPEF.
source flow/net_names.tcl
rename_colliding_nets
set out $build/final

# FILL
# Every gap in the rows gets a decap or a filler, largest first. The placer matches each gap's implant to its
# neighbours, so every flavour in use needs its own set.
set fill_masters {}
foreach flavour $repair_flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
report_design_area

write_db $out/$design.odb

# NETLISTS
# The logical netlist leaves out taps, decaps and fillers, which have no model; the physical one keeps
# every cell and its supply pins.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# DEF FOR THE GDS
write_def $out/$design.def
