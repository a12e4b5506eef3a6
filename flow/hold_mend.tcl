# HOLD MEND
# repair_timing -hold leaves some endpoints short (RSZ-0064): scan shift paths between register groups whose
# clocks differ by up to 130 ps, and inputs from the north and east ports whose first buffers it has already
# placed. Here each endpoint under the margin at either corner gets a delay cell in front of its pin, beside
# the pin, and the rounds repeat until none is left or none can be added. A pin whose setup slack is under
# the setup reserve is left alone, so the mend never makes a setup path fail. A pin under that reserve can still
# take a lighter cell (a small buffer) against a smaller reserve: at global route in run G8, 30 endpoints behind
# the east inputs were left so and ended 6.2 ps short of hold at FF in signoff (run S4).

# Endpoints whose hold slack at a scene is under the margin, as {pin slack} pairs.
proc hold_ends {scene margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $ends
}

# Arguments: hold margin (ps), most rounds, delay cell, setup reserve (ps), parasitics command, and optionally
# a lighter cell and its setup reserve (ps) for pins under the first reserve.
# Returns the number of delay cells added.
proc mend_hold {margin rounds cell reserve parasitics {light {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach scene {slow fast} {
      foreach end [hold_ends $scene $margin] {
        lassign $end pin slack
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {[dict size $pins] == 0} break
    set inserted 0
    set kept 0
    set light_added 0
    foreach name [dict keys $pins] {
      set pin [dict get $pins $name]
      set setup [get_property $pin slack_max]
      set use $cell
      if {$setup < $reserve} {
        if {[llength $light] != 2 || $setup < [lindex $light 1]} {
          incr kept
          continue
        }
        set use [lindex $light 0]
        incr light_added
      }
      # At the pin itself: a macro's input pins lie far from its origin, and a delay cell put at the origin
      # drove a long wire to the pin (slews of 280 ps at SS, run S2).
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell $use -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name hold_mend -net_name hold_mend
      incr inserted
    }
    puts "hold mend: round $round, [dict size $pins] endpoints under $margin ps, $inserted delay cells added\
      ($light_added of them lighter), $kept left for their setup slack"
    incr total $inserted
    if {$inserted == 0} break
    {*}$parasitics
  }
  puts "hold mend: $total delay cells in all"
  return $total
}
