set flow_dir $env(FLOW_DIR)
set platform_dir $env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
source flow/settings.tcl
source tools/hooks.tcl

# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set macros {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# LIBRARIES
# Slow corner for setup, fast for hold. The RVT buffers serve only as the port driver.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  set liberty_files($corner) {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend liberty_files($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  lappend liberty_files($corner) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
  foreach macro $macros {
    lappend liberty_files($corner) $lib_dir/$macro.lib
  }
  foreach file $liberty_files($corner) {
    read_liberty -corner $corner $file
  }
}

proc load_design {stage} {
  global flow_dir
  read_db $flow_dir/$stage.odb
  read_constraints func
  source $::platform_dir/setRC.tcl
}

# FLOW CHECKS
# A constraint that matches nothing stops the flow.
proc read_constraints {mode} {
  with_output_to_variable messages { read_sdc constraints/$mode.sdc }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints/$mode.sdc names an object that the design lacks"
  }
}

# So does an endpoint that no constraint reaches. An input port that drives nothing, as the
# APB's unread address bits do once repair has taken their buffers, has no path to constrain.
proc check_constrained {} {
  with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
  puts -nonewline $messages
  set block [ord::get_db_block]
  set open {}
  set named 0
  set listing 0
  foreach line [split $messages \n] {
    if {[string match *Warning* $line]} {
      set listing [string match *unconstrained* $line]
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    incr named
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      puts "note: $name is an input that drives nothing"
      continue
    }
    lappend open $name
  }
  if {[llength $open]} {
    error "[llength $open] unconstrained endpoints, such as [lrange $open 0 2]"
  }
  if {[regexp {There are (\d+) unconstrained endpoints} $messages -> count] && $count > $named} {
    error "$count unconstrained endpoints, of which only $named are named"
  }
}

# Every macro lies inside the core, fixed, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] && \
          [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin is on its net, and both nets form one grid. Before placement, give -floorplanning.
proc check_supplies {args} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 2]"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

proc save_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
  write_verilog $flow_dir/$stage.v
}

# CELL USE
# As in synthesis, less the scan flops that the swap brings in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* *_ASAP7_75t_R}
