# Pins land on their tracks; the placer reports each snap.
suppress_message PPL 70

# PIN ORDER
set edges {west east north south}
foreach edge $edges {
  set order($edge) {}
  set fixed($edge) {}
}
set listed {}
set handle [open flow/pin_order.txt]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  set edge [lindex $words 0]
  if {$edge ni $edges} {
    error "pins: unknown edge in '$line'"
  }
  set at ""
  if {[lindex $words 1] eq "at"} {
    set at [lindex $words 2]
    set words [lrange $words 2 end]
  }
  set names {}
  foreach word [lrange $words 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name in the pin order is no port"
    }
    if {$name in $listed} {
      error "pins: $name is listed twice"
    }
    lappend listed $name
    if {$at ne ""} {
      lappend fixed($edge) [list $name $at]
    } else {
      lappend order($edge) $name
    }
  }
}
close $handle
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    error "pins: port [$bterm getName] is not in the pin order"
  }
}

# TRACKS
proc track_list {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}
proc snap {value tracks} {
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# FREE SPANS
# Along each edge, pins keep clear of the corners, of every macro that touches that core edge (with its halo)
# and of the pins placed at a fixed fraction.
set corner_gap [expr {round(($core_margin + 1.0) * $dbu)}]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
foreach edge $edges {
  if {$edge in {west east}} {
    set length [$die_box yMax]
  } else {
    set length [$die_box xMax]
  }
  set blocked($edge) {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    switch $edge {
      west { set touches [expr {[$box xMin] <= [$core_box xMin]}]; set span [list [$box yMin] [$box yMax]] }
      east { set touches [expr {[$box xMax] >= [$core_box xMax]}]; set span [list [$box yMin] [$box yMax]] }
      north { set touches [expr {[$box yMax] >= [$core_box yMax]}]; set span [list [$box xMin] [$box xMax]] }
      south { set touches [expr {[$box yMin] <= [$core_box yMin]}]; set span [list [$box xMin] [$box xMax]] }
    }
    if {$touches} {
      lappend blocked($edge) [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]]
    }
  }
  foreach pair $fixed($edge) {
    set position [expr {round([lindex $pair 1] * $length)}]
    foreach span $blocked($edge) {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        error "pins: [lindex $pair 0] at [lindex $pair 1] of the $edge edge falls on a macro"
      }
    }
    lappend blocked($edge) [list [expr {$position - $dbu}] [expr {$position + $dbu}]]
  }
  set free {}
  set start $corner_gap
  foreach span [lsort -integer -index 0 $blocked($edge)] {
    lassign $span low high
    if {$low > $start} {
      lappend free [list $start [expr {min($low, $length - $corner_gap)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $length - $corner_gap} {
    lappend free [list $start [expr {$length - $corner_gap}]]
  }
  set spans($edge) $free
  set edge_length($edge) $length
}

# PLACEMENT
# Pins are spread evenly over the free spans, on the tracks of their layer; clocks use the clock pin layer.
proc pin_geometry {edge name} {
  global pin_layer_vertical_edges pin_layer_horizontal_edges clock_pin_layer
  if {[string match clk_* $name]} {
    return [list $clock_pin_layer 0.032 0.24]
  }
  if {$edge in {west east}} {
    return [list $pin_layer_vertical_edges 0.24 0.024]
  }
  return [list $pin_layer_horizontal_edges 0.024 0.24]
}
proc place_edge_pin {edge name position} {
  global die_box dbu
  lassign [pin_geometry $edge $name] layer width height
  if {$edge in {west east}} {
    set y [snap $position [track_list $layer y]]
    set x [expr {$edge eq "west" ? [$die_box xMin] : [$die_box xMax]}]
  } else {
    set x [snap $position [track_list $layer x]]
    set y [expr {$edge eq "south" ? [$die_box yMin] : [$die_box yMax]}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list $width $height] -force_to_die_boundary
  return [expr {$edge in {west east} ? $y : $x}]
}

foreach edge $edges {
  foreach pair $fixed($edge) {
    place_edge_pin $edge [lindex $pair 0] [expr {round([lindex $pair 1] * $edge_length($edge))}]
  }
  set names $order($edge)
  if {![llength $names]} continue
  set total 0
  foreach span $spans($edge) {
    incr total [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  set pitch [expr {double($total) / [llength $names]}]
  if {$pitch < 0.1 * $dbu} {
    error "pins: [llength $names] pins on the $edge edge leave [expr {$pitch / $dbu}] um each"
  }

  # West and east run from the north end, so their positions count down from the top.
  set ordered_spans $spans($edge)
  if {$edge in {west east}} {
    set ordered_spans [lreverse $ordered_spans]
  }
  set index 0
  set previous ""
  foreach name $names {
    set distance [expr {($index + 0.5) * $pitch}]
    foreach span $ordered_spans {
      set size [expr {[lindex $span 1] - [lindex $span 0]}]
      if {$distance <= $size} break
      set distance [expr {$distance - $size}]
    }
    if {$edge in {west east}} {
      set position [expr {round([lindex $span 1] - $distance)}]
    } else {
      set position [expr {round([lindex $span 0] + $distance)}]
    }
    set placed [place_edge_pin $edge $name $position]
    if {$placed eq $previous} {
      error "pins: $name lands on the track of the pin before it"
    }
    set previous $placed
    incr index
  }
}
