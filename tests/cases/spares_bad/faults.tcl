# One spare inverter's input taken off its tie and driven by a spare NAND, so that the
# inverter is no longer held and the NAND drives a load.
set block [ord::get_db_block]
set inverter ""
set nand ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$inverter eq "" && [string match spare_* [$inst getName]] && [string match INVx1_* $master]} {
    set inverter $inst
  }
  if {$nand eq "" && [string match spare_* [$inst getName]] && [string match NAND2x1_* $master]} {
    set nand $inst
  }
}
if {$inverter eq "" || $nand eq ""} {
  error "fault: no spare inverter or NAND"
}
set net [odb::dbNet_create $block fault_spare_net]
[$nand findITerm Y] connect $net
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
puts "fault: [$inverter getName]/A on [$nand getName]/Y"
