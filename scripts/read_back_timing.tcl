set handoff $env(HANDOFF_DIR)
set mode $env(MODE)
set out $env(OUT_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
source scripts/read_back_ports.tcl

# LIBRARIES
# The kit's cells and SRAM views at SS and FF, as the block was closed with them.
define_corners ss ff
foreach corner {ss ff} {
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

# With MODE=ports, the func constraints with the port budgets taken against the clock at the
# port, as the macro is timed at the top.
set sdc $handoff/dscd_$mode.sdc
if {$mode eq "ports"} {
  set sdc $out/flat_ports.sdc
  write_port_constraints $handoff/dscd_func.sdc $sdc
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
if {$mode eq "ports"} {
  foreach corner {ss ff} {
    report_ports flat_$corner $out -scenes $corner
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
        report_checks {*}$ends -path_delay $side -scenes $corner -group_path_count 1 -digits 1 > $report
        puts [format "SRAM %d cells %s %s %s %.1f ps" [llength $srams] $corner $group $check [worst_slack $report]]
      }
    }
  }
  exit
}

# WORST SLACK PER CORNER
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    set report $out/${mode}_${corner}.$check.txt
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -digits 1 > $report
    set slacks {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        lappend slacks $slack
      }
    }
    close $stream
    if {![llength $slacks]} {
      error "no slack in $report"
    }
    puts [format "READBACK %s %s worst %s slack %.1f ps" $mode $corner $check [tcl::mathfunc::min {*}$slacks]]
  }
}
