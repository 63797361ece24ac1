read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $env(PLATFORM_DIR)/lef/$lef.lef
}
read_db $env(DESIGN_DB)
if {[info exists env(DESIGN_FAULTS)]} {
  source $env(DESIGN_FAULTS)
}

# SPECIFICATION
set most_slvt_share 0.28

# COUNTS
# Taps, fillers and decaps are not logic and are left out of the share.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set counts [dict create LVT 0 SLVT 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set logic [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set share [expr {$logic ? double([dict get $counts SLVT]) / $logic : 1.0}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "CELLS %d logic cells: LVT %d, SLVT %d, other %d" $logic [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts other]]
puts [format "AREA cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$share > $most_slvt_share || [dict get $counts other]} {
  puts [format "FAIL slvt_share: %.1f%% SLVT, at most %.0f%%, and %d cells of another flavour" \
    [expr {100 * $share}] [expr {100 * $most_slvt_share}] [dict get $counts other]]
  exit 1
}
puts [format "PASS slvt_share: %.1f%% SLVT, at most %.0f%%" [expr {100 * $share}] [expr {100 * $most_slvt_share}]]
