set ::clock_tree_built 1
source flow/setup.tcl
read_db $flow_dir/$env(HOLD_FROM).odb
read_constraints shift
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAST HOLD ROUND
# Func and capture leave the repair stage with their hold met. Shift is repaired there in a
# second mode, where the port paths into the APB registers read about 6 ps better than in a
# session that holds shift alone, as the timing reports and sign-off do, and a few miss by
# under 1 ps. This round reads shift alone, repairs its hold on the routed and extracted
# layout, and reroutes only the nets that it touches.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
extract_wires $platform_dir/rcx_patterns.rules

# SLEW ON THE ROUTED TEST NETS
# The repair stage sizes the scan_en tree on estimated wires, and some of its nets come out
# longer once routed. The round after the repair mends their slew on the extracted wires, with
# the case analysis of the test ports lifted for the repair alone. Sign-off's extraction reads
# these long nets up to 6% slower than ours, so the repair keeps a 10% margin.
if {[info exists env(SLEW_ROUND)]} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 10
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -min -digits 1
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_hold_$env(HOLD_TO)_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fillers
check_placement -verbose
check_supplies
save_stage $env(HOLD_TO)
