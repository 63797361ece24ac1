set corners ss
source flow/setup.tcl
load_design stitched

set_routing_layers -signal $signal_layers -clock $clock_layers

# REGIONS OFF
# The regions have drawn each unit to its place. They go now, because legalization would keep
# every new buffer, which joins no group, out of them and far from its loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer first, and repairs leave these in place. Ports under
# case analysis get none from buffer_ports, so test_mode and scan_en get theirs by hand, kept
# from repair.
buffer_ports -inputs -outputs
set dbu [$block getDefUnits]
foreach port {test_mode scan_en} {
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $port -location $location -buffer_name ${port}_port]
  $buffer setDoNotTouch 1
}

# ELECTRICAL REPAIR
# Slew, load and fan-out, which also builds the scan_en tree. test_mode and scan_en switch in
# test, though each mode holds them constant, so their case analysis is lifted here or repair
# would leave every net behind them alone.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
report_design_area
save_stage placed
