set handoff $env(HANDOFF_DIR)
set mode $env(MODE)
set out $env(OUT_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
source scripts/read_back_ports.tcl

# LIBRARIES
# The kit's cells and SRAM views at SS and FF, as the block was closed with them, and at TT
# for the func mode with the top's budgets, which has a TT model to compare with.
set corners [expr {$mode eq "ports_func" ? {ss tt ff} : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  lappend files {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
  foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# HAND-OFF VIEWS
read_verilog $handoff/dscd.v
link_design dscd
read_spef -corner ss $handoff/dscd_ss.spef
read_spef -corner ff $handoff/dscd_ff.spef
# The kit has one set of extraction rules, so the SS file serves TT.
if {"tt" in $corners} {
  read_spef -corner tt $handoff/dscd_ss.spef
}

# MODE is func, shift or capture: the mode's hand-off SDC (SDC names another file, for the
# check's bad case). With MODE=ports_NAME, that mode's constraints with the port budgets
# taken against the clock at the port, as the macro is timed at the top.
set sdc [expr {[info exists env(SDC)] ? $env(SDC) : "$handoff/dscd_$mode.sdc"}]
set ports_mode ""
if {[regexp {^ports_(func|shift|capture)$} $mode -> ports_mode]} {
  set sdc $out/flat_$mode.sdc
  write_port_constraints $handoff/dscd_$ports_mode.sdc $sdc
} elseif {$mode ni {func shift capture}} {
  error "unknown mode $mode"
}
# The timer's with_output_to_variable runs its body outside this scope and drops its errors.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error $result
}
if {![llength [all_clocks]] || [regexp {not found|does nothing|Error} $messages]} {
  error "[file tail $sdc] does not read cleanly"
}
if {$ports_mode ne ""} {
  foreach corner $corners {
    report_ports flat_${ports_mode}_$corner $out $ports_mode -corner $corner
  }
  if {$ports_mode ne "func"} {
    exit
  }

  # SRAM PATHS
  # The paths into and out of the SRAMs, whose slack rests on their typical-only views.
  set srams [get_cells -filter {ref_name =~ fake*} *]
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
  foreach corner {ss ff} {
    foreach {group ends} [list into [list -to $sram_inputs] out_of [list -through $sram_outputs]] {
      foreach {check side} {setup max hold min} {
        set report $out/sram_$corner.$group.$check.txt
        report_checks {*}$ends -path_delay $side -corner $corner -group_path_count 1 -digits 1 > $report
        puts [format "SRAM %d cells %s %s %s %.1f ps" [llength $srams] $corner $group $check [worst_slack $report]]
      }
    }
  }
  exit
}

# THE MODE AS THE FLOW TIMES IT
# Every timed endpoint, the worst slacks and the worst port paths, in the form of the flow's
# final reports (flow/timing_summary.tcl).
source flow/timing_summary.tcl
write_timing_summary $out/$mode {ss ff}
foreach line [split [read [open $out/$mode.summary.txt]] \n] {
  if {[regexp {^WORST all (\S+) (max|min) (\S+)} $line -> corner side slack]} {
    puts "READBACK $mode $corner worst [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps"
  }
}

# UNTIMED ENDPOINTS
# Every endpoint that no constraint reaches, less the inputs that drive nothing.
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
set untimed {}
set listing 0
foreach line [split $messages \n] {
  if {[string match *Warning* $line]} {
    set listing [string match *unconstrained* $line]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input" &&
      ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    continue
  }
  lappend untimed $name
}
set stream [open $out/$mode.untimed.txt w]
puts -nonewline $stream [join [lmap name $untimed {string cat $name \n}] ""]
close $stream
puts "READBACK $mode untimed endpoints [llength $untimed]"

# OUTPUT BUDGETS
# Each output budget counts from a reference pin inside the block. OpenSTA takes that pin's
# late arrival for the required time of an output's setup check and its early arrival for
# hold; the flow's timer takes the early for setup and the late for hold. Each output's slack
# is also given less the pin's spread (late less early), which is the flow's reading.
set reference {}
set stream [open $sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_output_delay .*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]} $line -> pin port]} {
    dict set reference $port $pin
  }
}
close $stream

# The arrival at a register clock pin, early (side max) or late (side min), as the capture
# clock of the worst check at that register.
proc capture_arrival {clock_pin corner side} {
  set inst [file dirname $clock_pin]
  sta::redirect_string_begin
  report_checks -to [get_pins $inst/*] -path_delay $side -corner $corner -digits 1 -format full
  set report [sta::redirect_string_end]
  set delays [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $report]
  if {[llength $delays] < 6} {
    error "no capture clock at $clock_pin ($corner, $side)"
  }
  return [lindex $delays 4]
}

set lines {}
foreach corner {ss ff} {
  set spread {}
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -to [all_outputs] -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 1
    set report [sta::redirect_string_end]
    set read {}
    set flow {}
    foreach {-> port slack} [regexp -all -inline -line {^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $report] {
      if {![dict exists $reference $port]} {
        error "output $port has a path but no reference pin"
      }
      set pin [dict get $reference $port]
      if {![dict exists $spread $pin]} {
        dict set spread $pin [expr {[capture_arrival $pin $corner min] - [capture_arrival $pin $corner max]}]
      }
      lappend read [list $slack $port]
      lappend flow [list [expr {$slack - [dict get $spread $pin]}] $port $pin]
    }
    if {![llength $read]} {
      lappend lines "OUTPUTS $corner $side none none"
      continue
    }
    set worst_read [lindex [lsort -real -index 0 $read] 0]
    set worst_flow [lindex [lsort -real -index 0 $flow] 0]
    lappend lines [format "OUTPUTS %s %s %.1f %.1f %s %s %.1f" $corner $side [lindex $worst_read 0] \
      [lindex $worst_flow 0] [lindex $worst_flow 1] [lindex $worst_flow 2] [dict get $spread [lindex $worst_flow 2]]]
  }
}
set stream [open $out/$mode.outputs.txt w]
puts $stream [join $lines \n]
close $stream
foreach line $lines {
  puts "READBACK $mode $line"
}
