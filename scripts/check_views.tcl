source flow/settings.tcl
set views $::env(CHECK_VIEWS)
set lef_file $::env(CHECK_LEF)
set out $::env(CHECK_OUT)
set corners {slow typical fast}
file mkdir $out
set summary [open $out/views.txt w]

set failures {}
proc result {item ok detail} {
  global failures summary
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  puts $line
  puts $summary $line
  flush $summary
  if {!$ok} {
    lappend failures $item
  }
}

# Names in one list and not the other, the first few of each.
proc difference {label_a a label_b b} {
  set in_a [dict create]
  foreach name $a {
    dict set in_a $name 1
  }
  set in_b [dict create]
  foreach name $b {
    dict set in_b $name 1
  }
  set only_a [lsort [lmap name $a {expr {[dict exists $in_b $name] ? [continue] : $name}}]]
  set only_b [lsort [lmap name $b {expr {[dict exists $in_a $name] ? [continue] : $name}}]]
  set words {}
  if {[llength $only_a]} {
    lappend words "[llength $only_a] only in $label_a ([join [lrange $only_a 0 4] {, }])"
  }
  if {[llength $only_b]} {
    lappend words "[llength $only_b] only in $label_b ([join [lrange $only_b 0 4] {, }])"
  }
  return $words
}

# NETLIST PORTS
# Bit names and directions from the port declarations of each netlist.
proc netlist_ports {file} {
  set ports [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction first last name]} continue
    if {$first eq ""} {
      dict set ports $name $direction
    } else {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  close $handle
  return $ports
}
set ports [netlist_ports $views/$design.v]
set physical_ports [netlist_ports $views/${design}_physical.v]
set supplies [dict keys [dict filter $physical_ports value inout]]
result netlist_ports [expr {[dict size $ports] > 0 && [llength $supplies] == 2}] \
  "[dict size $ports] ports in $design.v, supplies [join $supplies {, }] in ${design}_physical.v"

# PIN ORDER
# The edge of every port, and the order along it of those placed in sequence.
set edge_of [dict create]
set sequence [dict create]
set handle [open flow/pin_order.txt]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  set edge [lindex $words 0]
  set fixed [expr {[lindex $words 1] eq "at"}]
  if {$fixed} {
    set words [lrange $words 2 end]
  }
  foreach word [lrange $words 1 end] {
    set names $word
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set names {}
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    }
    foreach name $names {
      dict set edge_of $name $edge
      if {!$fixed} {
        dict lappend sequence $edge $name
      }
    }
  }
}
close $handle

# LEF
read_lef $tech_lef
read_lef $lef_file
set dbu [[ord::get_db] getDbuPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result lef_macro 0 "no macro $design in $lef_file"
  close $summary
  exit 1
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set handle [open $out/lef_outline.txt w]
puts $handle "$design $width $height"
close $handle

set lef_signals [dict create]
set lef_supplies [dict create]
set pin_table [open $out/lef_pins.tsv w]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set rect [list [$layer getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      lappend boxes $rect
      puts $pin_table "$name\t[join $rect \t]"
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name [list [$mterm getSigType] $boxes]
  } else {
    dict set lef_signals $name [list [string tolower [$mterm getIoType]] $boxes]
  }
}
close $pin_table

# LEF PINS AGAINST THE NETLIST
set wrong [difference LEF [dict keys $lef_signals] netlist [dict keys $ports]]
set turned {}
dict for {name entry} $lef_signals {
  if {[dict exists $ports $name] && [lindex $entry 0] ne [dict get $ports $name]} {
    lappend turned "$name [lindex $entry 0] against [dict get $ports $name]"
  }
}
if {[llength $turned]} {
  lappend wrong "[llength $turned] directions differ ([join [lrange $turned 0 4] {, }])"
}
result lef_ports [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[dict size $lef_signals] signal pins, names and directions as in the netlist"}]

# LEF PINS ON THEIR EDGES AND LAYERS
# A pin touches exactly the edge that the pin order gives it, on that edge's layer, and each edge keeps the order.
set misplaced {}
set position [dict create]
dict for {name entry} $lef_signals {
  set boxes [lindex $entry 1]
  if {![dict exists $edge_of $name] || [llength $boxes] != 1} {
    lappend misplaced "$name ([llength $boxes] shapes)"
    continue
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  set touched {}
  if {$x0 <= 0.0005} { lappend touched west }
  if {$x1 >= $width - 0.0005} { lappend touched east }
  if {$y0 <= 0.0005} { lappend touched south }
  if {$y1 >= $height - 0.0005} { lappend touched north }
  set edge [dict get $edge_of $name]
  if {[string match clk_* $name]} {
    set expected $clock_pin_layer
  } elseif {$edge in {west east}} {
    set expected $pin_layer_vertical_edges
  } else {
    set expected $pin_layer_horizontal_edges
  }
  if {$touched ne [list $edge] || $layer ne $expected} {
    lappend misplaced "$name on $layer at [join $touched /] (expected $expected at $edge)"
  }
  dict set position $name [expr {$edge in {west east} ? -($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
}
dict for {edge names} $sequence {
  set previous ""
  foreach name $names {
    if {![dict exists $position $name]} continue
    if {$previous ne "" && [dict get $position $name] <= [dict get $position $previous]} {
      lappend misplaced "$name out of order after $previous on the $edge edge"
    }
    set previous $name
  }
}
result lef_edges [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? \
  "[llength $misplaced] pins: [join [lrange $misplaced 0 4] {; }]" : \
  "every signal pin on its edge and layer, in the pin order"}]

# LEF SUPPLY PINS
set supply_layer [lindex $supply_layers end]
set wrong [difference LEF [dict keys $lef_supplies] netlist $supplies]
dict for {name entry} $lef_supplies {
  lassign $entry type boxes
  set expected [expr {[string match *SS $name] ? "GROUND" : "POWER"}]
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  if {$type ne $expected || $layers ne [list $supply_layer]} {
    lappend wrong "$name is $type on [join $layers /]"
  }
}
result lef_supplies [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : \
  "[join [dict keys $lef_supplies] { and }] on $supply_layer, [join [lmap {name entry} $lef_supplies {expr {[llength [lindex $entry 1]]}}] { and }] straps"}]

# LEF OBSTRUCTION
# Every signal layer is blocked over the whole outline.
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [$layer getName]
  }
}
set open_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq [lindex $signal_layers 0]} {
    set inside 1
  }
  if {$inside && [$layer getName] ni $covered} {
    lappend open_layers [$layer getName]
  }
  if {[$layer getName] eq [lindex $signal_layers end]} break
}
result lef_obstruction [expr {![llength $open_layers]}] [expr {[llength $open_layers] ? \
  "not blocked over the outline: [join $open_layers {, }]" : "whole outline blocked on [join [lsort -unique $covered] {, }]"}]

# LIBERTY
# Each corner's late and early model is read into the timer: its pins against the netlist, and its arcs by kind
# against the other models.
set models {}
foreach corner $corners {
  lappend models $corner ${corner}_early
}
set arc_sets [dict create]
foreach corner $models {
  set file $views/${design}_$corner.lib
  if {![file exists $file]} {
    result liberty_$corner 0 "no $file"
    continue
  }
  read_liberty $file
  set cell [get_lib_cells ${design}_$corner/$design]
  set bits [dict create]
  foreach lib_pin [get_lib_pins ${design}_$corner/$design/*] {
    if {[$lib_pin is_bus] || [$lib_pin is_pwr_gnd]} continue
    dict set bits [get_name $lib_pin] [get_property $lib_pin direction]
  }
  set wrong [difference Liberty [dict keys $bits] netlist [dict keys $ports]]
  set turned {}
  dict for {name direction} $bits {
    if {[dict exists $ports $name] && $direction ne [dict get $ports $name]} {
      lappend turned "$name $direction"
    }
  }
  if {[llength $turned]} {
    lappend wrong "[llength $turned] directions differ ([join [lrange $turned 0 4] {, }])"
  }
  set kinds [dict create]
  set described {}
  set clocks {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr kinds $role
    set from [expr {[$arc_set from] eq "NULL" ? "-" : [get_name [$arc_set from]]}]
    lappend described "$from [get_name [$arc_set to]] $role"
    if {$role eq "max clock tree path"} {
      lappend clocks [get_name [$arc_set to]]
    }
  }
  if {[lsort $clocks] ne {clk_core clk_ring}} {
    lappend wrong "clock tree paths on [join $clocks {, }]"
  }
  dict set arc_sets $corner [lsort $described]
  foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
    if {![dict exists $kinds $role]} {
      lappend wrong "no $role arcs"
    }
  }
  result liberty_$corner [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : \
    "[dict size $bits] pins, arcs [join [lmap {role count} $kinds {expr {"$count $role"}}] {, }]"}]
}
set reference [lindex $models 0]
foreach corner [lrange $models 1 end] {
  if {![dict exists $arc_sets $corner] || ![dict exists $arc_sets $reference]} continue
  set wrong [difference $reference [dict get $arc_sets $reference] $corner [dict get $arc_sets $corner]]
  result liberty_arcs_$corner [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : \
    "[llength [dict get $arc_sets $corner]] arcs, the same as at $reference"}]
}

close $summary
if {[llength $failures]} {
  puts "VIEWS FAIL: [join $failures {, }]"
  exit 1
}
puts "VIEWS PASS: LEF and Liberty"
