# SWAP TO SCAN FLOPS
# Each DFFHQN becomes the SDFH of its drive and flavour, with SE on scan_en and SI left for the
# stitch after global placement. The OCC pulse controllers stay plain; synchronizers and reset
# synchronizers have asynchronous clears, which no scan flop offers, so they stay plain too.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[string match u_occ_* $name]} continue
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "SCAN swapped $swapped flops"

# CLOCK GATES ON SCAN ENABLE
# The gates that synthesis inferred take scan_en as test enable, so shift clocks every flop behind
# them and capture runs on the functional enables. The wrappers' own gates keep their tie.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match *.u_cell [string map {\\ {}} [$inst getName]]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "SCAN $gates clock gates on scan_en"
