# scan flops for the plain flops of synthesis, same drive and Vt
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(L|SL|R)$} $name -> edge drive vt]} continue
  set master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$master eq "NULL"} { error "scan_swap: no scan flop for $name" }

  set inst_name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # until the chains are stitched, each flop shifts its own output
  set output [[$scan_flop findITerm QN] getNet]
  if {$output ne "NULL"} { [$scan_flop findITerm SI] connect $output }
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
