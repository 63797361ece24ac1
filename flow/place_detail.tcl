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

# ELECTRICAL REPAIR
# Slew, load and fan-out, which also builds the scan_en tree.
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
report_design_area
save_stage placed
