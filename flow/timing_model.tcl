source flow/load_view_corner.tcl
read_db $build/final/$design.odb
read_spef $build/views/$design.spef
set lib_name ${design}_$corner
set raw_file $build/views/${lib_name}_raw.lib
set lib_file $build/views/$lib_name.lib
set early_file $build/views/${lib_name}_early.lib

# FUNCTIONAL MODE WITH THE TREE BUILT
# The constraints are the functional ones without port delays and drivers, so that no outside driver's delay
# is folded into the model's arcs.
set ::clock_tree_built 1
read_sdc $build/views/${design}_model.sdc

# MODEL WITHOUT THE OVERLAY
# write_timing_model sets every derate aside while it builds the arcs. Its arcs are measured again below with the
# overlay's derates and written back into the model.
write_timing_model -library_name $lib_name -cell_name $design $raw_file

# ARCS OF THE MODEL
# The values of each arc by pin, timing type and edge, and the related clock of each pin.
set arcs [dict create]
set related [dict create]
set handle [open $raw_file]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set kind ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "(\w+)"} $line -> clock]} {
    dict set related $pin $clock
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] || [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set kind [list $pin $type $edge]
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
    dict set arcs $kind [split $values ","]
    set kind ""
  }
}

# PORT FIGURES
# Each port is timed from or to an ideal edge of its related clock with no uncertainty and no outside load, as
# write_timing_model times it: an input's setup is the period less its slack, its hold the negative hold slack,
# an output's late delay the period less its slack and its early delay the hold slack. The reset inputs lose
# their bound, which the model leaves out.
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
unset_path_exceptions -from [get_ports {rst_core_n rst_ring_n}]
dict for {name clock} $related {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc port_figures {} {
  global arcs related
  set figures [dict create]
  dict for {key values} $arcs {
    lassign $key name type edge
    if {$type in {min_clock_tree_path max_clock_tree_path}} continue
    set port [get_ports $name]
    set period [get_property [get_clocks [dict get $related $name]] period]
    switch $type {
      setup_rising { set figure [expr {$period - [get_property $port slack_max_$edge]}] }
      hold_rising { set figure [expr {-[get_property $port slack_min_$edge]}] }
      rising_edge {
        set figure [expr {$period - [get_property $port slack_max_$edge]}]
        dict set figures [list $name early $edge] [get_property $port slack_min_$edge]
      }
      default { error "timing model: no rule for $type arcs on $name" }
    }
    dict set figures $key $figure
  }
  foreach clock {clk_core clk_ring} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set report [sta::redirect_string_end]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $report -> early late]} {
        error "timing model: no $edge latency of $clock"
      }
      dict set figures [list $clock min_clock_tree_path $edge] $early
      dict set figures [list $clock max_clock_tree_path $edge] $late
    }
  }
  return $figures
}

set derated [port_figures]
unset_timing_derate
set plain [port_figures]

# The figures without derates must be the model's own, or the rules above measure something else.
set worst 0.0
set worst_key ""
set tables 0
dict for {key values} $arcs {
  lassign $key name type edge
  if {$type eq "rising_edge"} {
    incr tables
    continue
  }
  set gap [expr {abs([dict get $plain $key] - [lindex $values 0])}]
  if {$gap > $worst} {
    set worst $gap
    set worst_key $key
  }
}
puts [format "timing model: %d scalar arcs against the model, largest gap %.2f ps (%s)" \
  [expr {[dict size $arcs] - $tables}] $worst $worst_key]
if {$worst > 0.5} {
  error "timing model: the port figures miss the model's own arcs by [format %.2f $worst] ps at $worst_key"
}

# EARLY CLOCK TO OUTPUT
# Each output's early delay must be a timed hold slack and no later than its late delay.
dict for {key values} $arcs {
  lassign $key name type edge
  if {$type ne "rising_edge"} continue
  foreach figures [list $plain $derated] {
    set early_delay [dict get $figures [list $name early $edge]]
    if {![string is double -strict $early_delay] || $early_delay > [dict get $figures $key] + 0.01} {
      error "timing model: $name $edge has early delay $early_delay against late [dict get $figures $key]"
    }
  }
}

# MODELS WITH THE OVERLAY
# Checks and clock tree paths take the derated figures in both models. A clock-to-output table is scaled by the
# ratio of the derated to the plain late delay, so that it holds the derated late delay at the block's own load
# in the late model and the derated early delay in the early one. The early table's load slope shrinks with it,
# which reads a larger outside load slightly early, on the safe side for hold.
proc scale_values {values ratio} {
  return [join [lmap value [split $values ","] {format %.5f [expr {$value * $ratio}]}] ","]
}
set late {}
set early {}
set pin ""
set kind ""
foreach line $lines {
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^(library \()(\w+)(\).*)$} $line -> head name tail]} {
    set early_line "$head${name}_early$tail"
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] || [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set kind [list $pin $type $edge]
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    if {$type eq "rising_edge"} {
      set plain_delay [dict get $plain $kind]
      set line "$head[scale_values $values [expr {[dict get $derated $kind] / $plain_delay}]]$tail"
      set ratio [expr {[dict get $derated [list $pin early $edge]] / $plain_delay}]
      set early_line "$head[scale_values $values $ratio]$tail"
    } else {
      set line [format "%s%.5f%s" $head [dict get $derated $kind] $tail]
      set early_line $line
    }
    set kind ""
  } elseif {[regexp {^\s*comment\s*:} $line]} {
    set label "$design at the $corner corner with the long-life overlay's derates"
    set line "  comment                        : \"$label, late clock to output\";"
    set early_line "  comment                        : \"$label, early clock to output\";"
  } elseif {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
    set line [join [list $line "  voltage_map (VDD, $volts);" "  voltage_map (VSS, 0);"] "\n"]
    set early_line $line
  }
  lappend late $line
  lappend early $early_line
}

# SUPPLY PINS
# The database's supply ports come out as signal inputs; they become the cell's power and ground pins.
foreach {file model} [list $lib_file $late $early_file $early] {
  set text [join $model "\n"]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "    pin\\(\"$supply\"\\) \\{\n\[^\}\]*\n    \\}"
    set replacement "    pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }"
    if {![regsub $pattern $text $replacement text]} {
      error "timing model: no supply pin $supply in $raw_file"
    }
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
file delete $raw_file

# FIGURES
# The largest change that the derates made to each kind of arc, for the log.
foreach type {setup_rising hold_rising rising_edge early min_clock_tree_path max_clock_tree_path} {
  set largest 0.0
  dict for {key figure} $derated {
    if {[lindex $key 1] ne $type} continue
    set change [expr {$figure - [dict get $plain $key]}]
    if {abs($change) > abs($largest)} {
      set largest $change
    }
  }
  puts [format "timing model: %s largest change by the derates %+.1f ps" $type $largest]
}
set widest 0.0
set widest_key ""
dict for {key values} $arcs {
  lassign $key name type edge
  if {$type ne "rising_edge"} continue
  set spread [expr {[dict get $derated $key] - [dict get $derated [list $name early $edge]]}]
  if {$spread > $widest} {
    set widest $spread
    set widest_key $key
  }
}
puts [format "timing model: clock to output late less early up to %.1f ps (%s)" $widest $widest_key]
