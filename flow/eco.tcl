set ::clock_tree_built 1
source flow/setup.tcl
load_design routed

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_wires $platform_dir/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
# Fill and decaps go first, since the decaps are no spacers to the placer and would leave no
# room. Cells that stand keep their place; only new cells move.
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

# Slew on the test nets too, with their case analysis lifted for the repair alone.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -hold -hold_margin $hold_margin

# Hold in the test modes too: shift paths run from scan flop to scan flop on scan_clk, and
# capture times the pclk domain on scan_clk. The first named mode takes the place of func and
# keeps its scenes.
set_mode capture
read_constraints capture
repair_timing -hold -hold_margin $hold_margin

# A second named mode has no scenes and would go untimed, so shift gets one per corner.
# Parasitics reach new scenes only by a fresh extraction.
set_mode shift
read_constraints shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
}
extract_wires $platform_dir/rcx_patterns.rules
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed are rerouted.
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
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fillers
check_placement -verbose
check_supplies
save_stage repaired
