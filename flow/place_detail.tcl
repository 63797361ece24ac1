set corners ss
source flow/setup.tcl
load_design stitched

set_routing_layers -signal $signal_layers -clock $clock_layers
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
