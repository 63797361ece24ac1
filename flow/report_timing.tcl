set stage $env(STAGE)
set mode $env(MODE)

# Before the tree, ideal clocks at the slow corner; behind it, propagated clocks at both.
set placed [expr {$stage in {floorplan global stitched placed}}]
if {$placed} {
  set corners ss
} else {
  set ::clock_tree_built 1
}
source flow/setup.tcl
read_db $flow_dir/$stage.odb
read_constraints $mode
source $platform_dir/setRC.tcl

if {$placed || $stage eq "clocked"} {
  estimate_parasitics -placement
} else {
  extract_wires $platform_dir/rcx_patterns.rules
}

set report $flow_dir/reports/${stage}_$mode
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report.ends.txt
report_failing_paths -format tsv -file $report.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
check_setup -verbose > $report.check_setup.txt
check_constrained
puts [format "TIMING %s %s worst setup slack %.1f ps, total %.1f ps" $stage $mode \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
if {!$placed} {
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt
  puts [format "TIMING %s %s worst hold slack %.1f ps, total %.1f ps" $stage $mode \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

# The final layout's timing in the form that the hand-off read-back compares with.
if {$stage eq "final"} {
  source flow/timing_summary.tcl
  write_timing_summary $report $corners
}

# The worst paths into each pin that a metal-only ECO rewired, at both corners.
if {$stage eq "final" && [file exists $flow_dir/reports/eco_metal.txt]} {
  set record [open $flow_dir/reports/eco_metal.txt]
  regexp -line {^rewired: (.*)$} [read $record] -> rewired
  close $record
  close [open $report.patch.txt w]
  foreach pin [split $rewired ","] {
    foreach delay {max min} {
      report_checks -to [get_pins [string trim $pin]] -path_delay $delay -fields {capacitance} -digits 1 >> $report.patch.txt
    }
  }
}
