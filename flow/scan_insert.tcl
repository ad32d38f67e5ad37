# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Open every clock gate in shift
# Gates that synthesis inferred have their test enable tied low.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en_net} {
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr opened
  }
}
puts "scan: $opened clock gates moved onto scan_en"

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $removed idle tie cells removed"
