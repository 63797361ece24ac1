# PORT BUDGETS AT THE TOP
# The hand-off SDC gives each port budget against a reference pin inside the block, which a
# top holding the block as a macro does not have. These budgets are taken against the clock
# at the port instead, so the flat block and the macro are timed alike at their ports.
proc write_port_constraints {sdc out {ports_only 0}} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  regsub -all {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
  set kept {}
  set continued 0
  foreach line [split $text \n] {
    set first [lindex [split [string trim $line]] 0]
    set continues [string match {*\\} $line]
    if {$ports_only} {
      set keep [expr {!$continued && !$continues && [string match {*get_ports*} $line] &&
        $first in {create_clock set_input_delay set_output_delay set_driving_cell set_load set_case_analysis}}]
      if {$first in {set_clock_uncertainty set_propagated_clock}} {
        set keep 1
      }
      if {$keep} {
        lappend kept $line
      }
    } else {
      lappend kept $line
    }
    set continued $continues
  }
  set stream [open $out w]
  puts $stream [join $kept \n]
  close $stream
  return [llength $kept]
}

proc worst_slack {report} {
  set stream [open $report]
  set slacks {}
  foreach {-> slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} [read $stream]] {
    lappend slacks $slack
  }
  close $stream
  if {![llength $slacks]} {
    error "no slack in $report"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Worst slack of the paths from the data inputs and to the data outputs, resets aside; in shift
# the scan ports too, which the other modes hold out of use by their exceptions.
proc report_ports {label out mode args} {
  set inputs {din_data[*] din_valid din_sop pix_line_start pix_frame_start paddr[*] psel penable pwrite pwdata[*]}
  set outputs {din_ready pix_data[*] pix_de pix_hsync pix_vsync prdata[*] pready pslverr irq}
  if {$mode eq "shift"} {
    lappend inputs {scan_in[*]}
    lappend outputs {scan_out[*]}
  }
  foreach {group ends} [list inputs [list -from [get_ports $inputs]] outputs [list -to [get_ports $outputs]]] {
    foreach {check side} {setup max hold min} {
      set report $out/$label.$group.$check.txt
      report_checks {*}$ends -path_delay $side -group_path_count 1 -digits 1 {*}$args > $report
      puts [format "PORTS %s %s %s %.1f ps" $label $group $check [worst_slack $report]]
    }
  }

  # The worst hold of each port alone, since a model can read one port better than the netlist
  # while the worst of the group still agrees.
  set lines {}
  foreach {group option names} [list inputs -from $inputs outputs -to $outputs] {
    foreach port [get_ports $names] {
      set paths [find_timing_paths $option $port -path_delay min {*}$args]
      if {[llength $paths]} {
        lappend lines [format "%s %s %.2f" $group [get_full_name $port] [get_property [lindex $paths 0] slack]]
      }
    }
  }
  if {![llength $lines]} {
    error "$label: no port has a hold path"
  }
  set stream [open $out/$label.hold_ports.txt w]
  puts $stream [join $lines \n]
  close $stream
}
