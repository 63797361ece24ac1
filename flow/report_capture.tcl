set mode $env(MODE)
set ::clock_tree_built 1
source flow/setup.tcl
read_db $flow_dir/final.odb
if {[info exists env(DESIGN_FAULTS)]} {
  source $env(DESIGN_FAULTS)
}
read_constraints $mode
source $platform_dir/setRC.tcl
extract_wires $platform_dir/rcx_patterns.rules

set report_name capture_record
if {[info exists env(REPORT_NAME)]} {
  set report_name $env(REPORT_NAME)
}
set report $flow_dir/reports/${report_name}_$mode
file mkdir [file dirname $report]
set summary [open $report.txt w]

proc record {line} {
  puts $::summary $line
  puts $line
}

proc picoseconds {value} {
  format %.1f [expr {1e12 * $value}]
}

proc pin_name {pin} {
  get_full_name $pin
}

# One line a path: mode, group, check, corner, slack, start and end. No path at all stops the run.
proc record_paths {group check corner paths} {
  if {[llength $paths] == 0} {
    error "$group: no $check path found"
  }
  foreach path $paths {
    set slack [$path slack]
    if {$slack > 1e20 || $slack < -1e20} {
      error "$group: $check path to [pin_name [get_property $path endpoint]] is unconstrained"
    }
    record [format "PATH %s %-28s %-5s %s %8s ps  %s -> %s" $::mode $group $check $corner [picoseconds $slack] \
      [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
  }
}

# WORST PATHS OF EACH CLOCK
# Setup at the slow corner, hold at both.
set checks {setup max ss hold min ss hold min ff}
foreach clock {dsc_clk pix_clk} {
  foreach {check delay corner} $checks {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -group_path_count 5 -sort_by_slack]
    record_paths "worst $clock" $check $corner [lrange $paths 0 4]
  }
  report_checks -path_delay max -to [get_clocks $clock] -scenes ss -fields {slew capacitance fanout} -digits 1 > $report.$clock.setup.txt
}

# OCC PULSE GATING
# Each controller's own paths, named by their cells: the mode synchronizer into the pulse
# controller, the controller's flops among themselves, and the controller onto the enable of the
# PLL-side gate. The gate's enable check is the clock gating check of the integrated cell.
foreach occ {u_occ_dsc u_occ_pix} {
  set synchronizer [get_cells $occ.u_mode_sync.stage\\\[1\\\]*]
  set controller [get_cells [list $occ.shift_seen* $occ.capture_second* $occ.pll_enable*]]
  set enable [get_pins $occ.u_pll_gate.u_cell/ENA]
  if {[llength $synchronizer] != 2 || [llength $controller] != 3 || [llength $enable] != 1} {
    error "$occ: the synchronizer, controller or gate enable is not in the netlist"
  }
  foreach {group from to} [list \
      "$occ sync->controller" $synchronizer $controller \
      "$occ controller->controller" $controller $controller \
      "$occ controller->pll_enable" $controller $enable] {
    foreach {check delay corner} $checks {
      set paths [find_timing_paths -path_delay $delay -from $from -to $to -scenes $corner -group_path_count 1]
      record_paths $group $check $corner $paths
    }
  }
  report_checks -path_delay min_max -from $controller -to $enable -fields {slew capacitance fanout} -digits 1 > $report.$occ.enable.txt

  # The scan-side enable comes from the test_mode and scan_en ports alone, which every mode
  # holds by case analysis, so its gate check has a constant and no timed path.
  set scan_enable [get_pins $occ.u_scan_gate.u_cell/ENA]
  if {[llength $scan_enable] != 1} {
    error "$occ: no scan-side gate enable"
  }
  with_output_to_variable text { report_constant $scan_enable }
  if {![regexp {ENA\s+(\S+)} $text -> value]} {
    error "$occ: no constant reported on the scan-side gate enable"
  }
  if {[llength [find_timing_paths -path_delay min_max -to $scan_enable]]} {
    error "$occ: a timed path reaches the scan-side gate enable"
  }
  record [format "CONSTANT %s %-28s %s" $mode "$occ scan_enable" $value]
}

# UNCONSTRAINED ENDPOINTS
# The flow's own check stops on any endpoint but an input that drives nothing.
check_setup -verbose > $report.check_setup.txt
check_constrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count 0
regexp {There are (\d+) unconstrained endpoints} $text -> count
if {$count == 0} {
  record "UNCONSTRAINED $mode 0 endpoints"
} else {
  record "UNCONSTRAINED $mode $count endpoints, each an input that drives nothing"
}

record [format "WORST %s setup %s ps, total %s ps, hold %s ps" $mode \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]
close $summary
