set ::clock_tree_built 1
source flow/setup.tcl
read_db $env(DESIGN_DB)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
if {[info exists env(DESIGN_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $env(DESIGN_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# SPECIFICATION
set most_skew 80.0                    ;# ps, per domain
set most_insertion 350.0              ;# ps, from the PLL pin through its OCC
set failures 0

# ARRIVALS
# The clock's arrival at each register and SRAM clock pin, early and late, at each corner. The
# SRAMs hang on register leaves, so they are held to the same skew. The OCC's own controller
# runs on the PLL clock ahead of its gate, off the tree, and is left out.
proc arrivals {clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set early {}
  set late {}
  set names {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match u_occ_* [get_full_name $pin]]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f low high] == 2} {
      lappend early $low
      lappend late $high
      lappend names [get_full_name $pin]
    }
  }
  list $early $late $names
}

foreach clock {dsc_clk pix_clk pclk} {
  foreach corner $corners {
    lassign [arrivals $clock $corner] early late names
    if {![llength $late]} {
      puts "FAIL $clock $corner: no register clock pin has an arrival"
      incr failures
      continue
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set first [tcl::mathfunc::min {*}$late]
    set skew [expr {$insertion - $first}]
    set spread [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
    set ok [expr {$skew <= $most_skew && $insertion <= $most_insertion}]
    puts [format "%s %s %s: %d registers, insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), early to late %.1f ps" \
      [expr {$ok ? "PASS" : "FAIL"}] $clock $corner [llength $late] $insertion $most_insertion $skew $most_skew $spread]
    if {!$ok} {
      incr failures
      puts "  latest [lindex $names [lsearch -real $late $insertion]], earliest [lindex $names [lsearch -real $late $first]]"
    }
  }
}

puts "CHECK $failures failures"
if {$failures} {
  exit 1
}
