set block [ord::get_db_block]
set m1 [[[ord::get_db] getTech] findLayer M1]

# One M1 wire run straight across the A1 stub of an unturned AO22x1, over its V0 (x 72 to 90 nm
# and y 126 to 144 nm in the cell), so that the stub is passed above and below.
foreach inst [$block getInsts] {
  if {![string match AO22x1_ASAP7_75t_* [[$inst getMaster] getName]] || [$inst getOrient] ne "R0"} continue
  set net [[$inst findITerm A1] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {[$box xMin] + 81}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x [expr {[$box yMin] + 117}]
  $encoder addPoint $x [expr {[$box yMin] + 153}]
  $encoder end
  puts "fault: M1 across [$inst getName]/A1 at [expr {$x / 1000.0}] [expr {([$box yMin] + 135) / 1000.0}]"
  break
}
