# Loads the technology and the one corner named in VIEW_CORNER (slow, typical or fast). Timing views are written
# a corner to a session, because with several corners loaded the fast view takes the slow corner's clock-to-output.
source flow/settings.tcl
set_thread_count $threads
set build $::env(FLOW_OUT)
set libs $::env(FLOW_LIBS)
set corner $::env(VIEW_CORNER)

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach flavour $repair_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $kit/lef/$name.lef
}
suppress_message STA 1212

# ONE CORNER
# The macros have a typical view only, which serves every corner under the overlay's macro derates.
set ::env(SIGNOFF_ROLE) $corner
set folder [dict get {slow SS typical TT fast FF} $corner]
foreach lib [lsort [glob $libs/$folder/*.lib]] {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty $lib_dir/$name.lib
}
