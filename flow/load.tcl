source flow/settings.tcl
set_thread_count $threads
set build $::env(FLOW_OUT)
set libs $::env(FLOW_LIBS)

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach flavour $repair_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $kit/lef/$name.lef
}

# The kit's Liberty has timing groups on output pins, which the reader reports by the hundred.
suppress_message STA 1212

# SLOW CORNER
# Cells come first, so that the session keeps their ps and fF units.
set ::env(SIGNOFF_ROLE) slow
foreach lib [lsort [glob $libs/SS/*.lib]] {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty $lib_dir/$name.lib
}

# PARASITICS
# Set once a design is loaded. The platform gives M8 and M9 no resistance; they carry only supply straps here,
# at the extraction rules' figures.
proc set_parasitics {} {
  global kit
  source $kit/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Macros are kept apart by query: a block master under a name pattern, in name order.
proc find_macros {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
