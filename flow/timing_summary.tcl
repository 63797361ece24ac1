# TIMING SUMMARY
# The flow's final reports and the hand-off read-back write one mode's timing in the same
# form, so that the two timers can be compared endpoint by endpoint:
#   PREFIX.ends_max.txt, PREFIX.ends_min.txt  every timed endpoint with its worst slack
#   PREFIX.summary.txt                        lines "WORST what corner side slack|none",
#                                             what = all, inputs (from any input port to a
#                                             register) or outputs (to any output port)

proc summary_worst_slack {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set slacks {}
  foreach {-> slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    lappend slacks $slack
  }
  if {[llength $slacks]} {
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
  }
  if {[string match "*No paths found.*" $text]} {
    return none
  }
  error "neither a slack nor 'No paths found.' in $report"
}

proc write_timing_summary {prefix corners} {
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end \
      -digits 1 > $prefix.ends_$side.txt
  }
  set lines {}
  foreach corner $corners {
    foreach side {max min} {
      foreach {what ends} [list all {} inputs [list -from [all_inputs] -to [all_registers -data_pins]] \
                             outputs [list -to [all_outputs]]] {
        set report $prefix.$what.$corner.$side.txt
        report_checks {*}$ends -path_delay $side -corner $corner -group_path_count 1 -digits 1 > $report
        lappend lines "WORST $what $corner $side [summary_worst_slack $report]"
      }
    }
  }
  set stream [open $prefix.summary.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
