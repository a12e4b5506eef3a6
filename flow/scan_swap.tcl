source flow/load.tcl
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS TO SCAN FLOPS
# Plain flops become SDFH cells of the same drive and flavour, with D, CLK and QN kept. The asynchronous-reset
# flops of the reset synchronizers have no scan twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQ(x4)_} $name]} {
    error "scan: $name at [$inst getName] has no scan twin and must not be mapped"
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ICG|SDF)} $name]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# REPORT
set report [open $build/scan/swap.txt w]
puts $report "scan flops: $swapped"
puts $report "sequential cells kept: [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept"

write_db $build/scan/$design.odb
write_verilog $build/scan/$design.v
