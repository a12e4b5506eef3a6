source flow/settings.tcl
source flow/clock_nets.tcl
set libs $::env(FLOW_LIBS)
set out $::env(CHECK_OUT)
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set spef $::env(CLOCK_SLEW_SPEF)
set tag ${mode}_$corner
file mkdir $out

# TECHNOLOGY AND ONE CORNER
read_lef $tech_lef
foreach flavour $repair_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $kit/lef/$name.lef
}
suppress_message STA 1212
set ::env(SIGNOFF_ROLE) $corner
foreach lib [lsort [glob $libs/[dict get {slow SS fast FF} $corner]/*.lib]] {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty $lib_dir/$name.lib
}
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
source $::env(FLOW_OVERLAY)

if {$spef eq "" || ![file exists $spef]} {
  puts "FAIL $tag: no extracted SPEF ($spef)"
  exit 1
}
read_spef $spef

# CLOCK NET PINS
# Every pin on every net from a clock port down to the register and macro clock pins, through buffers, inverters
# and clock gates: the port itself, each driver and each load. Slew is the larger of rise and fall, as the timer
# propagates it with the SDC's driving cell at the port.
set block [ord::get_db_block]
set rows {}
set failed {}
set unread {}
foreach port {clk_core clk_ring} {
  set worst -1.0
  set worst_pin ""
  set port_worst -1.0
  set port_worst_pin ""
  set pins 0
  set over 0
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    lassign [clock_net_loads $net] tree sinks
    foreach iterm $tree {
      lappend queue [tree_cell_output [$iterm getInst]]
    }
    set objects {}
    foreach bterm [$net getBTerms] {
      lappend objects [list [$bterm getName] [get_ports [$bterm getName]]]
    }
    foreach iterm [$net getITerms] {
      lappend objects [list [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        [sta_pin $iterm]]
    }
    set is_port_net [expr {[llength [$net getBTerms]] > 0}]
    foreach object $objects {
      lassign $object name pin
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        lappend unread $name
        continue
      }
      set slew [expr {$slew}]
      incr pins
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$is_port_net && $slew > $port_worst} {
        set port_worst $slew
        set port_worst_pin $name
      }
    }
  }
  if {$pins == 0} {
    lappend failed $port
  } elseif {$over > 0} {
    lappend failed $port
  }
  lappend rows [list $port [dict size $nets] $pins $worst $worst_pin $port_worst $port_worst_pin $over]
}

# REPORT
set summary [open $out/clock_slew_$tag.txt w]
puts $summary "Clock net slew in $mode mode at the $corner corner, read from $::env(CHECK_DB) by scripts/check_clock_slew.tcl."
puts $summary "Parasitics: SPEF $spef. Propagated clocks, the overlay's derates, every pin of every clock net."
puts $summary ""
puts $summary "| clock | nets | pins | worst ps | worst pin | port net worst ps | port net pin | pins over | limit ps |"
puts $summary "|---|---|---|---|---|---|---|---|---|"
foreach row $rows {
  lassign $row port nets pins worst worst_pin port_worst port_worst_pin over
  puts $summary [format "| %s | %d | %d | %.1f | %s | %.1f | %s | %d | %s |" $port $nets $pins $worst $worst_pin \
    $port_worst $port_worst_pin $over $limit]
}
if {[llength $unread] > 0} {
  puts $summary ""
  puts $summary "Pins without a slew: [llength $unread], first [lindex $unread 0]"
}
close $summary

foreach row $rows {
  lassign $row port nets pins worst worst_pin port_worst port_worst_pin over
  set verdict [expr {$port in $failed ? "FAIL" : "PASS"}]
  puts [format "%s %s_%s: %s worst %.1f ps at %s, port net %.1f ps at %s, %d of %d pins over %s ps" $verdict $port \
    $tag $port $worst $worst_pin $port_worst $port_worst_pin $over $pins $limit]
}
if {[llength $unread] > 0} {
  puts "FAIL unread_$tag: [llength $unread] clock net pins without a slew, first [lindex $unread 0]"
}
if {[llength $failed] > 0 || [llength $unread] > 0} {
  puts "clock-slew: FAIL in $mode mode at the $corner corner; report in $out"
  exit 1
}
puts "clock-slew: PASS in $mode mode at the $corner corner; report in $out"
