source flow/load.tcl
read_db $build/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $build/views/$design.lef

# ABSTRACT
# OpenROAD's abstract gives the pins and the supply pins on M9 as they are drawn. Its obstruction covers every
# layer that holds a shape, implants and M9 included, so it is written to a scratch file and only its pins kept.
write_abstract_lef -bloat_occupied_layers $lef.full
set handle [open $lef.full]
set text [read $handle]
close $handle
set cut [string first "\n  OBS\n" $text]
if {$cut < 0} {
  error "abstract: no obstruction in $lef.full"
}

# OBSTRUCTION
# The signal layers and the lower supply layer are blocked over the whole outline, so the top routes nothing
# across the block there. M9 holds only the supply pins, on which the top lays its own straps.
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set blocked {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq [lindex $signal_layers 0]} {
    set inside 1
  }
  if {$inside} {
    lappend blocked [$layer getName]
  }
  if {[$layer getName] eq [lindex $supply_layers 0]} break
}
set obstruction "\n  OBS\n"
foreach name $blocked {
  append obstruction "    LAYER $name ;\n      RECT $outline ;\n"
}
append obstruction "  END\nEND $design\nEND LIBRARY\n"

set handle [open $lef w]
puts -nonewline $handle "[string range $text 0 [expr {$cut - 1}]]$obstruction"
close $handle
file delete $lef.full
puts "abstract: [llength [$block getBTerms]] pins, obstruction on $blocked"
