source flow/settings.tcl
source flow/clock_nets.tcl
set libs $::env(FLOW_LIBS)
set out $::env(CHECK_OUT)
set limit $::env(SKEW_LIMIT_PS)
set corner $::env(SKEW_CORNER)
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
read_sdc constraints/${design}_func.sdc

# CLOCK GATE ENABLES
# A clock gate's enable check makes its clock pin a register clock pin for the timer. The gates' enable and test
# pins are disconnected in this session only, so that register and macro clock pins alone are compared. The
# database is not written.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {ENA SE}} {
      $iterm disconnect
    }
  }
  incr gates
}

# PARASITICS
# The SPEF extracted from the routed layout is judged. Placement estimates serve the tree stage's own reading
# (SKEW_ESTIMATE=1) and are never judged.
source $kit/setRC.tcl
set estimate [expr {[info exists ::env(SKEW_ESTIMATE)] && $::env(SKEW_ESTIMATE) eq "1"}]
if {$estimate} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement, clock wire at M5 (an estimate, not judged)"
} else {
  set spef $::env(SKEW_SPEF)
  if {$spef eq "" || ![file exists $spef]} {
    puts "FAIL spread_$corner: no extracted SPEF ($spef)"
    exit 1
  }
  read_spef $spef
  set parasitics "SPEF $spef"
}

# CORE SKEW
# The largest difference in rising clock arrival between any two register or macro clock pins of clk_core, with
# propagated clocks and no OCV or aging derate: the latest late arrival less the earliest early arrival.
unset_timing_derate
set early {}
set late {}
set unclocked {}
foreach net [clock_leaf_nets [[[ord::get_db_block] findBTerm clk_core] getNet] 1] {
  foreach iterm [lindex [clock_net_loads $net] 1] {
    set pin [sta_pin $iterm]
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      lappend unclocked $name
      continue
    }
    lappend early [list $name $min]
    lappend late [list $name $max]
  }
}
set arrivals $late
lassign [lindex [lsort -real -index 1 $early] 0] earliest_pin earliest
lassign [lindex [lsort -real -index 1 $late] end] latest_pin latest
set spread [expr {$latest - $earliest}]

# REFERENCE FIGURES
# The related-pair skew with the overlay's derates and pessimism removal, and the latency range, as the timer
# reports them; neither is judged.
source $::env(FLOW_OVERLAY)
report_clock_skew -setup -digits 1 > $out/skew_setup_$corner.rpt
report_clock_skew -hold -digits 1 > $out/skew_hold_$corner.rpt
unset_timing_derate
report_clock_latency -digits 1 > $out/latency_$corner.rpt

set ok [expr {[llength $arrivals] > 0 && [llength $unclocked] == 0 && $spread <= $limit}]
set summary [open $out/skew_$corner.txt w]
puts $summary "Core skew of clk_core at the $corner corner, read from $::env(CHECK_DB) by scripts/check_skew.tcl."
puts $summary "Parasitics: $parasitics. Propagated clocks, no OCV or aging derate, register and macro clock pins\
  ($gates clock gates' enable checks left out)."
puts $summary ""
puts $summary "| corner | clock pins | earliest ps | latest ps | skew ps | limit ps | result |"
puts $summary "|---|---|---|---|---|---|---|"
set verdict [expr {$estimate ? "estimate, not judged" : ($ok ? "PASS" : "FAIL")}]
puts $summary [format "| %s | %d | %.1f | %.1f | %.1f | %s | %s |" $corner [llength $arrivals] $earliest $latest \
  $spread $limit $verdict]
puts $summary ""
puts $summary "Earliest: $earliest_pin"
puts $summary "Latest: $latest_pin"
if {[llength $unclocked] > 0} {
  puts $summary "Clock pins without a clock arrival: [llength $unclocked], first [lindex $unclocked 0]"
}
close $summary

if {[llength $unclocked] > 0} {
  puts "FAIL spread_$corner: [llength $unclocked] clock pins without a clock arrival"
} elseif {$estimate} {
  puts [format "ESTIMATE spread_%s: clk_core skew %.1f ps (placement parasitics, not judged)" $corner $spread]
  exit 0
} else {
  puts [format "%s spread_%s: clk_core skew %.1f ps, limit %s ps" [expr {$ok ? "PASS" : "FAIL"}] $corner $spread $limit]
}
if {!$ok} {
  puts "skew-check: FAIL at the $corner corner; report in $out"
  exit 1
}
puts "skew-check: PASS at the $corner corner; report in $out"
