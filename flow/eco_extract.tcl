# PARASITICS OF THE ROUTED DATABASE, FOR THE ECO STAGE
# The ECO reads them from this session's SPEF: extracting in the session that then runs the detailed router
# changes the wires under the router (on a small test block, one extraction and no edit gave 5,698 router
# markers and DRT-0206, against 4 without it; in runs E3 and E4, 2.09 million markers).
source flow/load.tcl
read_db $build/route/$design.odb
set spef $build/eco/before.spef
file mkdir $build/eco
file delete -force $spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "eco extract: no parasitics written; the database has no routing"
}
