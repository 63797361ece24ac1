set ::clock_tree_built 1
if {[info exists env(MODE)]} {
  set mode $env(MODE)
} else {
  set corner $env(CORNER)
  set corners [list $corner]
}
source flow/setup.tcl
read_db $flow_dir/final.odb
set views $flow_dir/views
file mkdir $views

# CONSTRAINTS
# Each mode in a session of its own, with SS and FF loaded as in the timing reports, so the
# written port budgets name the same reference pins that the flow's reports were timed with.
if {[info exists mode]} {
  read_constraints $mode
  write_sdc $views/dscd_$mode.sdc

  # With two corners loaded the writer names the SS library on every port driver, which a
  # session of the FF corner alone cannot find. The name is taken out, so the top's timer
  # takes the driver from the corner it times.
  set stream [open $views/dscd_$mode.sdc]
  set text [read $stream]
  close $stream
  set named [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set stream [open $views/dscd_$mode.sdc w]
  puts -nonewline $stream $text
  close $stream
  puts "took the library name off $named port drivers"
  if {$mode ne "func"} {
    exit
  }

  # The timing model is made from the func constraints without their port drivers, because
  # write_timing_model counts a port's driving cell into every arc from that port, clock ports
  # included, and the top times its own drivers.
  set written [open $views/dscd_func.sdc]
  set model [open $views/dscd_model.sdc w]
  set drivers 0
  foreach line [split [read $written] \n] {
    if {[string match "set_driving_cell *" $line]} {
      incr drivers
      continue
    }
    puts $model $line
  }
  close $written
  close $model
  if {$drivers == 0} {
    error "no set_driving_cell line found in $views/dscd_func.sdc"
  }
  puts "left $drivers port drivers out of the model constraints"
  exit
}

# CORNER VIEWS
# One corner a session: with several loaded, every timing view takes the slow clock-to-output.
read_sdc $views/dscd_model.sdc
source $platform_dir/setRC.tcl
extract_wires $platform_dir/rcx_patterns.rules
write_spef $views/dscd_$corner.spef
write_timing_model -library_name dscd_$corner $views/dscd_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $views/dscd.lef
  write_verilog $views/dscd.v
}
