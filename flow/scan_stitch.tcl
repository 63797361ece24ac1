set corners ss
source flow/setup.tcl
load_design global

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FLOPS BY CLOCK DOMAIN
# In functional mode each scan flop sees exactly one clock; chains never cross domains.
foreach clock {dsc_clk pix_clk pclk} {
  set flops($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops($clock) $inst
    }
  }
  puts "SCAN $clock [llength $flops($clock)] flops"
}

# CHAIN COUNTS
# One pix_clk chain; the fewest pclk chains that are no longer than the dsc_clk chains; the rest
# in dsc_clk, balanced to one flop.
set pclk_count [llength $flops(pclk)]
set dsc_count [llength $flops(dsc_clk)]
for {set pclk_chains 1} {$pclk_chains < $scan_chains - 2} {incr pclk_chains} {
  set dsc_chains [expr {$scan_chains - 1 - $pclk_chains}]
  if {($pclk_count + $pclk_chains - 1) / $pclk_chains <= $dsc_count / $dsc_chains} break
}
set chain_counts [list pix_clk 1 pclk $pclk_chains dsc_clk $dsc_chains]

# ORDER BY LOCATION
# A domain's flops are cut into strips by x, one strip a chain. Each chain runs north up the
# west half of its strip and back south down the east half, so both ends lie near the south edge
# where the scan pins are.
proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

# Flops behind one inferred clock gate follow each other in a chain, at the place of their mean
# height, so that the chain crosses between gated branches once a gate and not at every flop.
# Shift hold between neighbours then rests on the skew inside one branch.
proc clock_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && ![string match *.u_cell [string map {\\ {}} [$gate getName]]]} {
    return [$gate getName]
  }
  return ""
}

proc ordered_runs {items decreasing} {
  set groups [dict create]
  set runs {}
  foreach item $items {
    set gate [clock_gate [lindex $item 2]]
    if {$gate eq ""} {
      lappend runs [list [lindex $item 1] [list $item]]
    } else {
      dict lappend groups $gate $item
    }
  }
  dict for {gate members} $groups {
    set height [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members]}]
    lappend runs [list $height [lsort -integer -index 1 $members]]
  }
  set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set ordered {}
  foreach run [lsort -real $order -index 0 $runs] {
    set members [lindex $run 1]
    if {$decreasing} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

proc order_chains {insts count} {
  set placed [lsort -integer -index 0 [lmap inst $insts { location $inst }]]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [ordered_runs [lrange $strip 0 [expr {$half - 1}]] 0]
    set south [ordered_runs [lrange $strip $half end] 1]
    lappend chains [lmap item [concat $north $south] { lindex $item 2 }]
  }
  return $chains
}

# CHAIN ENDS
# scan_out hangs on the last flop of a chain, so that flop must launch no crossing: its output,
# through inverters and buffers, may reach no register outside the chain's own scan flops.
proc launches_crossing {inst members_name} {
  upvar $members_name members
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(INV|BUF|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] && ![info exists members([$load getName])]} {
        return 1
      }
    }
  }
  return 0
}

# STITCH
# SI of each flop takes the QN net of the one before; QN inverts, so the chains do too. The first
# flop hangs on scan_in, and the last drives the buffer that synthesis left before scan_out.
# A delay cell behind each scan input holds shift hold at the first flop: the port counts from
# the mean clock arrival, and repair leaves paths from ports alone. Repair would take out a cell
# put in by hand, so it is kept.
set db [ord::get_db]
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]

set chain 0
set report {}
foreach {clock count} $chain_counts {
  array unset members
  foreach inst $flops($clock) {
    set members([$inst getName]) 1
  }
  foreach insts [order_chains $flops($clock) $count] {
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && [launches_crossing [lindex $insts $last] members]} {
      incr last -1
    }
    if {$last < [llength $insts] - 1} {
      puts "SCAN chain $chain ends on [[lindex $insts $last] getName], [expr {[llength $insts] - 1 - $last}] flops from the end"
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
    set delay [odb::dbInst_create $block $delay_cell scan_in_delay_$chain]
    [$delay findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block scan_in_delayed_$chain]
    [$delay findITerm Y] connect $previous
    lassign [[lindex $insts 0] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      error "scan_out\[$chain\] has no port buffer to take the chain"
    }
    lappend report [format "%2d %-8s %5d" $chain $clock [llength $insts]]
    incr chain
  }
}

# Ties that fed the scan outputs and now drive nothing go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

file mkdir $flow_dir/reports
set file [open $flow_dir/reports/scan_chains.txt w]
puts $file "chain clock    flops"
puts $file [join $report \n]
close $file
puts "SCAN chains:\n[join $report \n]"

check_supplies -floorplanning
save_stage stitched
