source flow/clock_nets.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# CLOCK SLEW: the buffer of the largest leaf net of each clock swapped for the weakest hold buffer
set pins [open $::env(FAULT_PINS) w]
foreach port {clk_core clk_ring} {
  set best ""
  set best_sinks 0
  foreach net [clock_leaf_nets [[$block findBTerm $port] getNet] 1] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks [llength [lindex [clock_net_loads $net] 1]]
    if {$sinks > $best_sinks} {
      set best $driver
      set best_net $net
      set best_sinks $sinks
    }
  }
  if {$best eq ""} {
    error "clock slew fault: no buffered $port leaf"
  }
  puts "fault: [$best getName] ([[$best getMaster] getName], $best_sinks sinks) becomes [$weak getName]"
  $best swapMaster $weak

  # The clock pins of that leaf, for the check that each clock's worst pin is one of them
  foreach iterm [lindex [clock_net_loads $best_net] 1] {
    puts $pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
close $pins

write_db $::env(FAULT_OUT)
