# SLOW DELAY CELLS
# A delay cell drives its one pin with a slow edge: on a macro's address pin, 60 HB4xp67 cells gave 108 ps of
# slew at SS against the limit of 100 (run S4). Each delay cell whose output slew is over the threshold (ps)
# gets the given buffer in front of its load, beside the load pin, where setup slack allows it (reserve, ps).
# Returns the number of buffers added.
proc buffer_slow_delay_cells {threshold cell reserve} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set kept 0
  foreach inst [get_cells -quiet hold_mend*] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $out slew_max] <= $threshold} continue
    set net [get_nets -of_objects $out]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load slack_max] < $reserve} {
        incr kept
        continue
      }
      set box [[sta::sta_to_db_pin $load] getBBox]
      insert_buffer -buffer_cell $cell -net $net -load_pins $load \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name hold_mend_drive -net_name hold_mend_drive
      incr added
    }
  }
  puts "hold mend: $added buffers after delay cells over $threshold ps of slew, $kept loads left for their setup slack"
  return $added
}
