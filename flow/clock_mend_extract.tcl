# PARASITICS OF THE SWAPPED DATABASE, FOR THE CLOCK MENDS
# Extracted in a session of their own, as for the ECO stage (flow/eco_extract.tcl), because an extraction in
# the session that then runs the detailed router changes the wires under the router.
source flow/load.tcl
read_db $build/eco_swap/$design.odb
set spef $build/clock_mend/before.spef
file mkdir $build/clock_mend
file delete -force $spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "clock mend extract: no parasitics written; the database has no routing"
}
