set corners ss
source flow/setup.tcl

if {[info exists env(DESIGN_DB)]} {
  read_db $env(DESIGN_DB)
} else {
  read_def -floorplan_initialize $env(DESIGN_DEF)
}
read_sdc constraints/func.sdc
if {[info exists env(DESIGN_FAULTS)]} {
  source $env(DESIGN_FAULTS)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ {}} $name }

# SPECIFICATION
set frozen_die {385.56 193.86}        ;# um, the outline fixed at RTL freeze
set target_aspect 2.0                 ;# width over height
set least_halo 2.0
set line_bank_channel 20.0
set reorder_channel 14.0
set most_utilization 0.70             ;# placed, before the clock tree
set top_signal_layer M7
set dsc_clk_span 336.0                ;# the specification's span of about 320 um, with 5%
set chain_count 32
set chain_balance 1.10
set track_snap 0.5                    ;# um a macro may move to put its pins on tracks

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $target_aspect) < 0.02}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
set die_box [$block getDieArea]
set die_width [microns [$die_box dx]]
set die_height [microns [$die_box dy]]
result frozen_outline [expr {abs($die_width - [lindex $frozen_die 0]) < 0.005 && abs($die_height - [lindex $frozen_die 1]) < 0.005}] \
  [format "die %.2f x %.2f um, frozen %.2f x %.2f um" $die_width $die_height {*}$frozen_die]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization <= $most_utilization}] [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $most_utilization}]]

# MACROS
# Role by master; north row S or FS flush with the core's top, south row N or FN flush with its bottom.
set expected {fakeram7_256x256 4 fakeram_256x128 4 fakeregfile_64x64 6}
foreach {master count} $expected {
  set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
  result macro_count_$master [expr {$found == $count}] "$found placed, $count planned"
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  result macro_fixed_$name [expr {$status in {FIRM LOCKED COVER}}] "placement $status"
  if {$master eq "fakeram7_256x256"} {
    result macro_row_$name [expr {abs([microns [expr {[$box yMax] - [$core yMax]}]]) <= $track_snap}] "top edge at [microns [$box yMax]] um, core top [microns [$core yMax]] um"
    result macro_orient_$name [expr {$orient in {R180 MX}}] "orientation $orient, S (R180) or FS (MX) wanted"
  } else {
    result macro_row_$name [expr {abs([microns [expr {[$box yMin] - [$core yMin]}]]) <= $track_snap}] "bottom edge at [microns [$box yMin]] um, core bottom [microns [$core yMin]] um"
    result macro_orient_$name [expr {$orient in {R0 MY}}] "orientation $orient, N (R0) or FN (MY) wanted"
  }
}

# Facing pairs: bank 0 of each decoder has its pins east (S or FN), bank 1 west (FS or N), and the
# channel between them has the planned width.
foreach {master channel west_orient east_orient pattern} [list \
    fakeram7_256x256 $line_bank_channel R180 MX {g_dec\[(\d)\]\.g_lb\[(\d)\]} \
    fakeram_256x128 $reorder_channel MY R0 {g_dec\[(\d)\]\.g_rob\[(\d)\]}] {
  set banks [dict create]
  foreach inst $macros {
    if {[regexp $pattern [plain [$inst getName]] -> decoder bank]} {
      dict set banks $decoder $bank $inst
    }
  }
  foreach decoder {0 1} {
    if {![dict exists $banks $decoder 0] || ![dict exists $banks $decoder 1]} {
      result pair_${master}_$decoder 0 "bank missing"
      continue
    }
    set west [dict get $banks $decoder 0]
    set east [dict get $banks $decoder 1]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set faced [expr {[$west getOrient] eq $west_orient && [$east getOrient] eq $east_orient}]
    result pair_${master}_$decoder [expr {$faced && abs($gap - $channel) <= $track_snap}] \
      [format "orientations %s %s, channel %.2f um of %.2f" [$west getOrient] [$east getOrient] $gap $channel]
  }
}

# HALOS AND KEEP-OUTS
# No standard cell within the halo of a macro.
set halo [expr {round($least_halo * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[plain [$cell getName]] at [plain [$inst getName]]"
    }
  }
}
result halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a $least_halo um halo [lrange $intruders 0 2]"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result channel_mouths [expr {$soft >= 2}] "$soft soft blockages, one at each line-bank channel mouth wanted"

# dsc_clk registers stay within the tree's span from the clock pin (Manhattan distance), which
# keeps the north-west and north-east corners free of them. The OCC's controller runs on the PLL
# clock ahead of its gate, off the tree, and is left out.
set clock_pin [$block findBTerm dsc_clk]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set farthest 0.0
set farthest_name ""
foreach cell [all_registers -clock [get_clocks dsc_clk] -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock] || [string match u_occ_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [plain [$inst getName]]
  }
}
result dsc_clk_span [expr {$farthest <= $dsc_clk_span}] [format "farthest dsc_clk register %.1f um from the pin (%s), at most %.0f" $farthest $farthest_name $dsc_clk_span]

# PIN SIDES
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {V[DS][DS]} $name]} continue
  if {[regexp {^din_} $name]} {
    set want west
  } elseif {[regexp {^pix_} $name]} {
    set want east
  } else {
    set want south
  }
  set found [side $bterm]
  if {$found ne $want} {
    lappend wrong "$name on $found"
  } elseif {$want eq "west" && [[$bterm getBBox] yMax] > ([$die yMax] + [$die yMin]) / 2} {
    lappend wrong "$name in the northern half"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] end]
result routing_layers [expr {$top_layer eq $top_signal_layer}] "signals up to $top_layer, the specification's top is $top_signal_layer"
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
result wires_below_top [expr {$high_wires == 0}] "$high_wires signal nets above $top_signal_layer"

# SCAN CHAINS
# Each chain is traced from scan_in through the flops' SI pins to scan_out, across buffers.
proc domain_of {inst} {
  set clocks {}
  foreach clock {dsc_clk pix_clk pclk} {
    if {[get_full_name [get_cells [$inst getName]]] in $::registers($clock)} {
      lappend clocks $clock
    }
  }
  return $clocks
}
# scan_clk is off the trees in functional mode.
foreach clock {dsc_clk pix_clk pclk} {
  set registers($clock) [lmap cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] { get_full_name $cell }]
}

proc next_flop {net} {
  set queue [list $net]
  set found {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getId] in $seen} continue
    lappend seen [$net getId]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set chained {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set clocks {}
  while {1} {
    set found [next_flop $net]
    set next [lindex $found 0]
    if {[llength $found] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $next"
      }
      break
    }
    set inst $next
    if {[$inst getId] in $chained} {
      lappend chain_faults "chain $chain loops at [plain [$inst getName]]"
      break
    }
    lappend chained [$inst getId]
    foreach clock [domain_of $inst] {
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $chain spans clocks {$clocks}"
  }
  lappend lengths [list $chain [lindex $clocks 0] $length]
}
result chains_traced [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

set scan_flops 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]]} {
    incr scan_flops
  }
}
result chains_cover [expr {[llength $chained] == $scan_flops && $scan_flops > 0}] "[llength $chained] of $scan_flops scan flops on a chain"

set by_clock [dict create]
foreach item $lengths {
  lassign $item chain clock length
  dict lappend by_clock $clock $length
}
set pix_chains [expr {[dict exists $by_clock pix_clk] ? [llength [dict get $by_clock pix_clk]] : 0}]
result chains_pix_clk [expr {$pix_chains == 1}] "$pix_chains pix_clk chains"
if {[dict exists $by_clock dsc_clk] && [dict exists $by_clock pclk]} {
  set dsc_lengths [dict get $by_clock dsc_clk]
  set longest [tcl::mathfunc::max {*}$dsc_lengths]
  set shortest [tcl::mathfunc::min {*}$dsc_lengths]
  result chains_dsc_balance [expr {$longest <= $chain_balance * $shortest}] "dsc_clk chains $shortest to $longest flops"
  set pclk_longest [tcl::mathfunc::max {*}[dict get $by_clock pclk]]
  result chains_pclk_length [expr {$pclk_longest <= $shortest}] "longest pclk chain $pclk_longest, shortest dsc_clk chain $shortest"
} else {
  result chains_domains 0 "no dsc_clk or no pclk chain"
}

set unscanned_faults {}
foreach inst $cells {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ([string match u_occ_* $name] || [regexp {rst_\w+\.stage} $name])} {
    lappend unscanned_faults $name
  }
}
result unscanned [expr {[llength $unscanned_faults] == 0}] "[llength $unscanned_faults] OCC or reset-synchronizer flops scanned [lrange $unscanned_faults 0 2]"

puts "CHECK $failures failures"
if {$failures} {
  exit 1
}
