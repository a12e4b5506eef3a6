set design putian_qe
set side $::env(TIMING_SIDE)
set corner $::env(VIEW_CORNER)
set views $::env(TIMING_VIEWS)
set out $::env(TIMING_OUT)
set libs $::env(FLOW_LIBS)
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
suppress_msg 1212

# CELLS OF THE CORNER
# The kit's cells serve the flat netlist and the input drivers, the macros' typical views the flat netlist.
set ::env(SIGNOFF_ROLE) $corner
foreach lib [lsort [glob $libs/[dict get {slow SS fast FF} $corner]/*.lib]] {
  read_liberty $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $kit/lib/NLDM/$name.lib
}

# DESIGN
# The flat block with its extracted wires, or a top that holds the block's Liberty cell and takes every port
# straight to a pin of its own. The top reads the late model for setup and the early one for hold.
if {$side eq "model"} {
  set models $::env(TIMING_MODELS)
  read_liberty -max $models/${design}_$corner.lib
  read_liberty -min $models/${design}_${corner}_early.lib

  # The timer maps the early model's arcs onto the late model's by name, so both must hold the same pins and arcs.
  set contents {}
  foreach lib_name [list ${design}_$corner ${design}_${corner}_early] {
    set items [lmap lib_pin [get_lib_pins $lib_name/$design/*] {
      expr {"[get_name $lib_pin] [get_property $lib_pin direction]"}
    }]
    foreach arc_set [[get_lib_cells $lib_name/$design] timing_arc_sets] {
      set from [expr {[$arc_set from] eq "NULL" ? "-" : [get_name [$arc_set from]]}]
      foreach arc [$arc_set timing_arcs] {
        lappend items "$from [get_name [$arc_set to]] [$arc_set role] [$arc from_edge_name] [$arc to_edge_name]"
      }
    }
    lappend contents [lsort $items]
  }
  if {[lindex $contents 0] ne [lindex $contents 1] || ![llength [lindex $contents 0]]} {
    error "model timing: the early model at $corner differs from the late one in its pins or arcs"
  }

  set widths [dict create]
  set directions [dict create]
  foreach lib_pin [get_lib_pins ${design}_$corner/$design/*] {
    if {[$lib_pin is_bus] || [$lib_pin is_pwr_gnd]} continue
    set name [get_name $lib_pin]
    set base $name
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    dict set directions $base [get_property $lib_pin direction]
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
      dict set widths $base $bit
    }
  }
  set declarations {}
  set connections {}
  dict for {base top_bit} $widths {
    set range [expr {$top_bit >= 0 ? "\[$top_bit:0\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set handle [open $out/${design}_top.v w]
  puts $handle "module ${design}_top ([join [dict keys $widths] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $design block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $out/${design}_top.v
  link_design ${design}_top
} else {
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
}

# CONSTRAINTS
# The flat block's overlay derates are already in the model's arcs, so the model is not derated again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {$side eq "model"} {
  unset_timing_derate
}

# PORT SLACKS
# The worst setup and hold slack at each port, over both edges.
proc worst {port property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $port ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}
# An input that the block never reads still gets a slack from the timer; it is left untimed, as in the model.
# scan_en is held at 0 in the functional mode.
set figures [dict create]
set handle [open $out/ports_${side}_$corner.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match clk_* $name] || $name eq "scan_en"} continue
  set setup [worst $port slack_max]
  set hold [worst $port slack_min]
  if {$side ne "model" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    set setup ""
    set hold ""
  }
  puts $handle "$name\t[get_property $port direction]\t$setup\t$hold"
  dict set figures $name [list [get_property $port direction] $setup $hold]
}
close $handle

# PORT BUDGETS
# With the block's own constraints, the worst slack of each edge's ports, and the clock latency at the registers.
if {$side eq "budget"} {
  set groups {west {db_* df_* wr_* cq_*} east {tx_* cpl_*} north {mem_*} ring {ring_*} scan {scan_*}}
  set summary [open $out/budget_$corner.txt w]
  foreach {group patterns} $groups {
    foreach direction {input output} {
      foreach {check index} {setup 1 hold 2} {
        set values {}
        dict for {name entry} $figures {
          if {[lindex $entry 0] ne $direction || [lindex $entry $index] eq ""} continue
          foreach pattern $patterns {
            if {[string match $pattern $name]} {
              lappend values [lindex $entry $index]
              break
            }
          }
        }
        if {[llength $values]} {
          set line [format "%s %s %s %s: worst slack %.1f ps over %d timed ports" $corner $group $direction $check \
            [tcl::mathfunc::min {*}$values] [llength $values]]
          puts $line
          puts $summary $line
        }
      }
    }
  }
  foreach clock {clk_core clk_ring} {
    set line [format "%s %s: mean arrival at the registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    puts $line
    puts $summary $line
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    puts $summary [sta::redirect_string_end]
  }
  close $summary
  exit
}
if {$side eq "flat"} {
  puts "model timing: flat ports written"
  exit
}

# MODEL AGAINST FLAT
# The model minus the flat slack at each port: a positive figure is an optimistic model.
set flat [dict create]
set handle [open $out/ports_flat_$corner.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name direction setup hold
  dict set flat $name [list $setup $hold]
}
close $handle
set largest [dict create]
set highest [dict create]
set flat_only {}
set report [open $out/compare_$corner.txt w]
set handle [open $out/ports_model_$corner.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name direction setup hold
  if {![dict exists $flat $name]} {
    error "model timing: $name has no flat figures"
  }

  # The block bounds its reset inputs to one period, and the model keeps only their release check.
  if {[string match rst_* $name]} continue
  foreach check {setup hold} model [list $setup $hold] reference [dict get $flat $name] {
    set kind "$direction $check"
    if {$model eq "" && $reference eq ""} continue
    if {$model eq "" || $reference eq ""} {
      puts $report "$kind $name: timed on one side only (model '$model', flat '$reference')"
      dict lappend unmatched $kind $name
      if {$kind eq "output hold" && $model eq ""} {
        lappend flat_only $name
      }
      continue
    }
    set difference [expr {$model - $reference}]
    if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
      dict set largest $kind [list $difference $name $model $reference]
    }
    if {![dict exists $highest $kind] || $difference > [lindex [dict get $highest $kind] 0]} {
      dict set highest $kind [list $difference $name]
    }
  }
}
close $handle
foreach kind {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $largest $kind]} {
    set line "$corner $kind: no port timed on both sides"
  } else {
    lassign [dict get $largest $kind] difference name model reference
    set line [format "%s %s: largest difference %+.1f ps at %s (model %.1f ps, flat %.1f ps slack)" \
      $corner $kind $difference $name $model $reference]
  }
  puts $line
  puts $report $line
}
if {[info exists unmatched]} {
  dict for {kind names} $unmatched {
    set line "$corner $kind: [llength $names] ports timed on one side only ([join [lrange $names 0 4] {, }])"
    puts $line
    puts $report $line
  }
}

# OUTPUT HOLD
# A top reads the block's outputs through the early models. An output whose hold slack the model reads more than
# the limit above the flat block, or does not time at all, can hide a hold violation at a neighbour.
set limit $::env(TIMING_HOLD_LIMIT)
if {![dict exists $highest {output hold}]} {
  set line "FAIL $corner output hold: no port timed on both sides"
} elseif {[llength $flat_only]} {
  set line "FAIL $corner output hold: [llength $flat_only] ports timed flat and not in the model"
} else {
  lassign [dict get $highest {output hold}] difference name
  set line [format "%s %s output hold: model less flat at most %+.1f ps (%s), limit +%.1f ps" \
    [expr {$difference > $limit ? "FAIL" : "PASS"}] $corner $difference $name $limit]
}
puts $line
puts $report $line
close $report
