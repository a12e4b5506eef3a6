read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# ORIENTATION: a tag macro turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    break
  }
}

# HALO: a data macro without its keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    odb::dbBox_destroy [$inst getHalo]
    break
  }
}

# PIN SIDE: a doorbell pin moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm db_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 240}] [expr {$x + 12}] [$die yMax]

# CHAIN CLOCK: the second flop of the ring chain spliced into chain 0
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set ring_first [[next_scan_input [[$block findBTerm {scan_in[15]}] getNet]] getInst]
set ring_input [next_scan_input [[$ring_first findITerm QN] getNet]]
set ring_second [$ring_input getInst]
set ring_third_input [next_scan_input [[$ring_second findITerm QN] getNet]]
$ring_third_input disconnect
$ring_third_input connect [[$ring_first findITerm QN] getNet]
set core_first [[next_scan_input [[$block findBTerm {scan_in[0]}] getNet]] getInst]
set core_second_input [next_scan_input [[$core_first findITerm QN] getNet]]
$ring_input disconnect
$ring_input connect [[$core_first findITerm QN] getNet]
$core_second_input disconnect
$core_second_input connect [[$ring_second findITerm QN] getNet]

write_db $::env(FAULT_OUT)
