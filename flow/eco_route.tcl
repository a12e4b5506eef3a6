# ECO ON THE ROUTED DATABASE: DETAILED ROUTE
# Reads the edited database of flow/eco.tcl, whose touched nets have guides and no wires, and routes it. The
# detailed router keeps every net that still has its wires as its initial routing.
#
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not touch: in
# runs E6 to E9 the scan-enable pins of unchanged flops, about a minute into its first pass. A restart in the
# same session passed that pin and named another (run E7), and each start holds more memory. Here a stop
# ends the session: every pin named in the router's output loses the wires of its net and of every other net
# on its cell, the edited database is written again with that, and the session exits with code 3, so that
# flow.mk starts a fresh one. With ECO_FULL_ROUTE=1 (flow.mk's last attempt) every signal wire is taken out
# first and the router routes the whole block on the kept guides.
source flow/load_corners.tcl
set_thread_count 12
set out $build/eco
set attempt $::env(ECO_ROUTE_ATTEMPT)
set full [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"}]
read_db $out/edited.odb
set block [ord::get_db_block]

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

if {$full} {
  set count 0
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco route: attempt $attempt, every signal wire taken out ($count nets)"
}

set unrouted 0
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr unrouted
}
puts "eco route: attempt $attempt, $unrouted nets without wires before the detailed router"

if {$unrouted > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
  set router_output [utl::teeStringEnd]
  if {$failed} {
    if {![string match *DRT-1231* $message] && ![string match *DRT-1231* $router_output]} {
      error $message
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_output]
    if {[llength $pins] == 0} {
      error "eco route: the router stopped on DRT-1231 but no pin name was read from its output: $message"
    }
    set nets {}
    set names {}
    foreach {line pin_name} $pins {
      set slash [string last / $pin_name]
      # The router prints the name as the database holds it, with escaped brackets; an older name form has none.
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco route: DRT-1231 names pin '$pin_name', whose cell is not in the database"
      }
      lappend names $pin_name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![signal_net $net]} continue
        dict set nets [$net getName] $net
      }
    }
    set count 0
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    write_db $out/edited.odb
    set file [open $out/restarts.txt a]
    puts $file "attempt $attempt: DRT-1231 at [join $names {, }]; $count nets lose their wires"
    close $file
    puts "eco route: attempt $attempt stopped on DRT-1231 at [join $names {, }]; $count nets lose their wires"
    exit 3
  }
}
connect_supplies
write_db $out/$design.odb

# TIMING AFTER
# Extracted in this session once the database is written; the SPEF stays for the threshold-voltage swap.
set_parasitics
source flow/clock_nets.tcl
source flow/hold_mend.tcl
source flow/hold_scenes.tcl
source flow/eco_figures.tcl
source flow/scan_enable_tree.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set spef $out/after.spef
file delete -force $spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "eco route: no parasitics written"
}
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
set summary {}
set file [open $out/summary_edit.txt]
set summary [split [string trim [read $file]] \n]
close $file
lappend summary "eco_route_attempts $attempt" "eco_full_route $full"
set summary [concat $summary [eco_figures after] [scan_enable_figures after]]
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
file delete -force $out/before.spef
