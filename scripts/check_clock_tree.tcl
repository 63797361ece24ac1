set platform_dir $env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {ss tt ff}}]
set clock_tree [expr {[info exists env(CLOCK_TREE)] ? $env(CLOCK_TREE) : 1}]

# SPECIFICATION
set most_skew 80.0                    ;# ps, per domain
set most_insertion 350.0              ;# ps, from the clock port through the OCC
set most_slvt_share 0.28
set most_utilization 0.70
foreach {name variable} {MOST_SKEW most_skew MOST_INSERTION most_insertion MOST_SLVT_SHARE most_slvt_share MOST_UTILIZATION most_utilization} {
  if {[info exists env($name)]} {
    set $variable $env($name)
  }
}
set clocks {dsc_clk pix_clk pclk}
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# CELLS AND LIBRARIES
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# DESIGN
read_def $env(DESIGN_DEF)
if {[info exists env(DESIGN_FAULTS)]} {
  source $env(DESIGN_FAULTS)
}
set ::clock_tree_built $clock_tree
read_sdc constraints/func.sdc

# The limits hold for the tree itself at each corner, so the constraints' OCV derates are
# taken off; they belong to the path checks.
unset_timing_derate

if {[info exists env(DESIGN_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list "{corner}" $corner] $env(DESIGN_SPEF)]
  }
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "CHECK [file tail $env(DESIGN_DEF)], [expr {$clock_tree ? "propagated" : "ideal"}] clocks, parasitics $parasitics, corners $corners"

# CELL COUNTS AND AREA
# Utilization counts cells, taps and macros, not fill and decaps, so that it reads the same
# before and after the route. Taps count toward area but not toward the SLVT share.
# A cell with signal pins and no Liberty view would drop out of timing unseen.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set fill_cells 0
set logic_cells 0
set slvt_cells 0
set unviewed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill_cells
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![info exists signal($name)]} {
    set signal($name) [expr {[lsearch -exact [lmap term [$master getMTerms] { $term getSigType }] SIGNAL] >= 0}]
    if {$signal($name) && ![llength [get_lib_cells -quiet */$name]]} {
      lappend unviewed $name
    }
  }
  if {$signal($name) && ![$master isBlock]} {
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
result library_views [expr {![llength $unviewed]}] "[llength [array names signal]] masters, [llength $unviewed] without a timing view [lrange $unviewed 0 4]"
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
result slvt_share [expr {$logic_cells > 0 && $slvt_share <= $most_slvt_share}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells [expr {100 * $slvt_share}] [expr {100 * $most_slvt_share}]]
set utilization [expr {$cell_area / $core_area}]
result utilization [expr {$utilization <= $most_utilization}] \
  [format "%.0f of %.0f um2 in the core, %.1f%% (at most %.0f%%), %d fill and decap cells left out" \
    $cell_area $core_area [expr {100 * $utilization}] [expr {100 * $most_utilization}] $fill_cells]

# CLOCK SINKS
# Sinks come from the cells' Liberty views, not from the clock network, so a register that the
# clock does not reach is still seen. The regfile's write clock has no register flag in its
# view, so every clock-named pin of an SRAM that has one register clock pin is added.
# Every sink must take exactly one of the functional clocks. The OCC pulse controller and mode
# synchronizer run on the PLL clock ahead of the gates, so they are counted apart and kept out of
# the tree figures.
set clock_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  dict set clock_pins [get_full_name $pin] $pin
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    foreach other [get_pins -of_objects $cell] {
      if {[string match *clk [get_property $other lib_pin_name]]} {
        dict set clock_pins [get_full_name $other] $other
      }
    }
  }
}

# A spare flop whose clock pin its tie cell still holds stores nothing and is counted apart. Once
# an ECO gives it a clock, it is judged as any sink.
proc held_by_spare_tie {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match spare_*_tie* [get_name [get_cells -of_objects $driver]]]} {
      return 1
    }
  }
  return 0
}

set unclocked {}
set crossed {}
set spare_flops 0
foreach clock $clocks {
  set sinks($clock) {}
  set controller($clock) 0
}
foreach pin [dict values $clock_pins] {
  if {[string match spare_* [get_full_name $pin]] && [held_by_spare_tie $pin]} {
    incr spare_flops
    continue
  }
  set found [lmap clock [get_property $pin clocks] { get_name $clock }]
  set found [lsearch -all -inline -regexp $found "^([join $clocks |])\$"]
  if {[llength $found] == 0} {
    lappend unclocked [get_full_name $pin]
  } elseif {[llength $found] > 1} {
    lappend crossed [get_full_name $pin]
  } elseif {[regexp {^u_occ_(dsc|pix)\.} [get_full_name $pin]]} {
    incr controller([lindex $found 0])
  } else {
    lappend sinks([lindex $found 0]) $pin
  }
}
result sink_clocks [expr {[dict size $clock_pins] && ![llength $unclocked] && ![llength $crossed]}] \
  "[dict size $clock_pins] register and SRAM clock pins, $spare_flops of spare flops held by their ties, [llength $unclocked] without a functional clock [lrange $unclocked 0 1], [llength $crossed] with several [lrange $crossed 0 1]"

# INSERTION AND SKEW
# Late rising arrival at each sink, from the clock's edge at the port, in each corner alone.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

set table {}
foreach clock $clocks {
  foreach corner $corners {
    set unread 0
    set registers 0
    set memories 0
    set low ""
    set high ""
    set latest ""
    foreach pin $sinks($clock) {
      set value [arrival $pin $corner]
      if {$value eq ""} {
        incr unread
        continue
      }
      if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr memories
      } else {
        incr registers
      }
      if {$low eq "" || $value < $low} {
        set low $value
      }
      if {$high eq "" || $value > $high} {
        set high $value
        set latest [get_full_name $pin]
      }
    }
    if {$high eq ""} {
      result ${clock}_${corner}_insertion 0 "no sink of [llength $sinks($clock)] has an arrival"
      continue
    }
    set skew [expr {$high - $low}]
    lappend table [format "%-8s %-6s %7d %6d %10.1f %10.1f %8.1f  %s" $clock $corner $registers $memories $low $high $skew $latest]
    result ${clock}_${corner}_insertion [expr {!$unread && $high <= $most_insertion}] \
      [format "%.1f ps (at most %.0f), %d sinks without an arrival" $high $most_insertion $unread]
    result ${clock}_${corner}_skew [expr {$skew <= $most_skew}] [format "%.1f ps (at most %.0f)" $skew $most_skew]
  }
}

puts ""
puts [format "%-8s %-6s %7s %6s %10s %10s %8s  %s" clock corner flops macros "min ps" "max ps" "skew ps" "latest sink"]
puts [join $table \n]
foreach clock $clocks {
  puts "$clock: $controller($clock) OCC controller flops on the clock port left out"
}
puts ""
puts "CHECK $failures failures"
if {$failures} {
  exit 1
}
