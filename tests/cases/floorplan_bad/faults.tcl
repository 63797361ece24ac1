set block [ord::get_db_block]

# A line bank turned to N, its pins away from its partner.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    set bank $inst
    break
  }
}

# A cell pushed into that bank's halo.
set box [$bank getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 500}] [expr {[$box yMin] + 5000}]
    break
  }
}

# din_sop moved to the east edge.
set bterm [$block findBTerm din_sop]
set pin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set y [$pin_box yMin]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$pin setPlacementStatus PLACED

# Signals allowed up to M9.
set signal_layers M2-M9

# A chain cut: the SI of the first flop on scan_in[5] left open, behind the scan input's delay
# cell where there is one.
set net [$block findNet scan_in_delayed_5]
if {$net eq "NULL"} {
  set net [[$block findBTerm {scan_in[5]}] getNet]
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}

# The die one site wider than the frozen outline.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
