set ::clock_tree_built 1
source flow/setup.tcl
read_db $env(BASE_DIR)/final.odb
read_constraints func
source $platform_dir/setRC.tcl
source $env(PATCH_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# RELEASED LAYOUT
# Fill goes, and every released cell is locked, so only the patch's cells are placed.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc released_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "the released layout has no cell $name"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].$pin"]
    $iterm connect $net
  }
  return $net
}

# PATCH CELLS
# Flops come as the scan flop of their drive and flavour, as the swap after the floorplan
# makes them.
set added {}
set flops {}
foreach cell $patch_cells {
  lassign $cell name master
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }
  # The patch's clock gates drive their registers with no tree below them: the strongest
  # plain gate keeps that branch's slew (78 ps at SS on 16 registers with ICGx2).
  if {[string match ICG*_ASAP7_75t_SL $master]} {
    set master ICGx5_ASAP7_75t_SL
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} {
    error "cannot add $name ($master)"
  }
  lappend added $inst
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }
}

# PATCH NETS
# Nets of the patch get names under the unit, since the other names of a netlist are not
# stable between syntheses.
set net_of [dict create]
foreach item $patch_internal {
  set name [lindex $item 0]
  if {![string match $patch_unit.* $name]} {
    set name $patch_unit.net$name
  }
  dict set net_of [lindex $item 0] [odb::dbNet_create $block [odb_name $name]]
}
foreach item $patch_inputs {
  lassign $item net register pin
  dict set net_of $net [output_net [released_inst $register] $pin]
}
foreach item $patch_ports {
  set net [[$block findBTerm [lindex $item 0]] getNet]
  dict set net_of [lindex $item 0] $net
}
set tie_count 0
foreach item $patch_ties {
  lassign $item net kind
  set tie [odb::dbInst_create $block [$db findMaster ${kind}x1_ASAP7_75t_L] $patch_unit.tie$tie_count]
  lappend added $tie
  set tie_net [odb::dbNet_create $block $patch_unit.tie${tie_count}_net]
  [$tie findITerm [expr {$kind eq "TIELO" ? "L" : "H"}]] connect $tie_net
  dict set net_of $net $tie_net
  incr tie_count
}
set clock_nets [lmap item $patch_clocks { lindex $item 0 }]

set clocked {}
foreach item $patch_pins {
  lassign $item name pin net
  if {$net in $clock_nets} {
    lappend clocked [$block findInst [odb_name $name]]
    continue
  }
  if {![dict exists $net_of $net]} {
    error "net $net of $name/$pin has no source in the released layout"
  }
  [[$block findInst [odb_name $name]] findITerm $pin] connect [dict get $net_of $net]
}

# RELEASED PINS
# The copies of the settings in the unit take the patch's outputs.
set rewired {}
foreach item $patch_outputs {
  lassign $item register pin net
  set iterm [[released_inst $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $net_of $net]
  lappend rewired "$register/$pin"
}

# GLUE
# Two gates of the unit take the new outputs: the drop flag of the cut logic also takes
# the unsupported flag, and the commit hold also takes the busy sequence.
proc glue_cell {master name} {
  global db block added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  return $inst
}

set unsupported_qn [output_net [released_inst [lindex [lsearch -inline -glob [lmap item $patch_registers { lindex $item 0 }] $patch_unit.unsupported*] 0]] QN]
set busy [output_net [released_inst [lindex [lsearch -inline -glob [lmap item $patch_registers { lindex $item 0 }] $patch_unit.fresh*] 0]] QN]

set drop_flop [released_inst {u_demux.too_many_slices$_DFF_P_}]
set drop_d [[$drop_flop findITerm D] getNet]
set inverter [glue_cell INVx1_ASAP7_75t_L u_demux.eco_unsupported]
[$inverter findITerm A] connect $unsupported_qn
set unsupported [odb::dbNet_create $block u_demux.eco_unsupported_n]
[$inverter findITerm Y] connect $unsupported
set gate [glue_cell OR2x2_ASAP7_75t_L u_demux.eco_drop]
[$gate findITerm A] connect $drop_d
[$gate findITerm B] connect $unsupported
set drop [odb::dbNet_create $block u_demux.eco_drop_n]
[$gate findITerm Y] connect $drop
[$drop_flop findITerm D] disconnect
[$drop_flop findITerm D] connect $drop
lappend rewired {u_demux.too_many_slices$_DFF_P_/D}

# The pending flag reaches the unit only through inverters after its QN; every load of their
# outputs takes pending or busy.
set pending [output_net [released_inst {u_cfg_sync.u_dsc_dest.pending$_DFF_P_}] QN]
set hold_count 0
foreach iterm [$pending getITerms] {
  if {[$iterm isOutputSignal]} continue
  set load [$iterm getInst]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} continue
  if {![string match INV* [[$load getMaster] getName]]} {
    error "pending reaches [$load getName] other than through an inverter"
  }
  set pending_true [[$load findITerm Y] getNet]
  set loads [lmap item [$pending_true getITerms] { expr {[$item isOutputSignal] ? [continue] : $item} }]
  set gate [glue_cell OR2x2_ASAP7_75t_L u_demux.eco_hold$hold_count]
  set hold [odb::dbNet_create $block u_demux.eco_hold${hold_count}_n]
  foreach item $loads {
    $item disconnect
    $item connect $hold
    lappend rewired "[[$item getInst] getName]/[[$item getMTerm] getName]"
  }
  [$gate findITerm A] connect $pending_true
  [$gate findITerm B] connect $busy
  [$gate findITerm Y] connect $hold
  incr hold_count
}
if {$hold_count == 0} {
  error "no inverter after the pending flag"
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells it connects to, in two rounds
# so that cells inside the patch follow their neighbours; legalizing then finds free sites.
proc neighbours_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set anchor_x 0
set anchor_y 0
foreach item $patch_outputs {
  lassign [[released_inst [lindex $item 0]] getLocation] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $patch_outputs]}]
set anchor_y [expr {$anchor_y / [llength $patch_outputs]}]
# A copy at the boundary stands beside the released register that drives it, so the
# register's net, which released paths time, gains a short stub and not the wire to the
# patch.
proc source_place {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
      return [[$driver getInst] getLocation]
    }
  }
  return {}
}

foreach round {1 2} {
  foreach inst $added {
    if {[string match *.boundary_* [$inst getName]]} {
      set place [source_place $inst]
    } else {
      set place [neighbours_mean $inst]
    }
    if {![llength $place]} {
      set place [list $anchor_x $anchor_y]
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# CLOCK AND SCAN ENABLE
# The cells on the unit's clock get a branch of their own (below); flops behind the patch's
# own clock gates stay on them. Every new flop and gate takes the scan enable net of the
# nearest released flop of the unit, as the swap to scan flops connects them.
set unit_flops {}
foreach inst $released {
  if {[string match {u_demux.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend unit_flops [list {*}[$inst getLocation] $inst]
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance -1
  foreach item $candidates {
    lassign $item cx cy candidate
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
# The new sinks get a sub-tree of their own, built as the released tree's last two levels:
# a branch buffer fed from the net two levels above the leaf of the released flop nearest to
# them, as the released buffers of that level are fed, and under it leaf buffers of at most
# twenty sinks, as the released leaves drive up to 28. A clock gate of the patch hangs on
# the branch net beside the leaf buffers, since it takes a leaf buffer's place ahead of its
# registers. Earlier forms of this branch failed the clock limits: the new sinks hung on the
# released leaves took the clock slew at TT to 83 ps; clock buffers on those leaves put the
# new flops a buffer late, 378.7 ps of insertion and 98.4 ps of skew at SS; buffers fed from
# the net ahead of the leaves' buffers loaded that net to 95 ps of slew at SS.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}
proc centre {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
# Halves a set of cells along its longer side until no part holds more than the limit.
proc split_by_place {insts limit} {
  if {[llength $insts] <= $limit} {
    return [list $insts]
  }
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis [lmap inst $insts { list {*}[$inst getLocation] $inst }]] { lindex $item 2 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}
set patch_gates {}
set patch_sinks {}
foreach inst $clocked {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend patch_gates $inst
  } else {
    lappend patch_sinks $inst
  }
}
lassign [centre $clocked] centre_x centre_y
set peer ""
set best -1
foreach item $unit_flops {
  lassign $item x y inst
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best < 0 || $distance < $best} {
    set peer $inst
    set best $distance
  }
}
set leaf [[$peer findITerm CLK] getNet]
set leaf_buffer [driver_of $leaf]
set upper_buffer [driver_of [[$leaf_buffer findITerm A] getNet]]
set source [[$upper_buffer findITerm A] getNet]
puts "ECO branch fed from [$source getName], two levels above [$leaf getName] of [$peer getName]"

set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx8_ASAP7_75t_SL]
set sinks_per_leaf 20
set groups [split_by_place $patch_sinks $sinks_per_leaf]
set branch_buffer [odb::dbInst_create $block $branch_master $patch_unit.clock_branch_buffer]
lappend added $branch_buffer
set branch_net [odb::dbNet_create $block $patch_unit.clock_branch]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $source
[$branch_buffer findITerm Y] connect $branch_net
set leaf_buffers {}
set branch 0
foreach members $groups {
  set buffer [odb::dbInst_create $block $leaf_master $patch_unit.clock_leaf_buffer$branch]
  lappend added $buffer
  lappend leaf_buffers $buffer
  set net [odb::dbNet_create $block $patch_unit.clock_leaf$branch]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[centre $members]
  $buffer setPlacementStatus PLACED
  foreach inst $members {
    [$inst findITerm CLK] connect $net
  }
  incr branch
}
foreach inst $patch_gates {
  [$inst findITerm CLK] connect $branch_net
}
$branch_buffer setLocation {*}[centre [concat $leaf_buffers $patch_gates]]
$branch_buffer setPlacementStatus PLACED
detailed_placement
set gates 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set peer [nearest $inst $unit_flops]
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect [[$peer findITerm SE] getNet]
  if {[string match ICG* $master]} {
    incr gates
  }
}
puts "ECO [llength $clocked] cells on the unit clock: [llength $patch_gates] clock gates on the branch net, [llength $patch_sinks] sinks on $branch leaf buffers; [llength $flops] flops, $gates clock gates"

# SCAN
# The new flops form one segment, cut into the dsc_clk chain of the released flop nearest to
# their middle, ahead of that flop. Each SDFH inverts, so the chain's length is all a test
# needs to know.
set middle_x 0
set middle_y 0
foreach flop $flops {
  lassign [$flop getLocation] x y
  incr middle_x $x
  incr middle_y $y
}
set middle_x [expr {$middle_x / [llength $flops]}]
set middle_y [expr {$middle_y / [llength $flops]}]
set best ""
set best_distance -1
foreach item $unit_flops {
  lassign $item x y inst
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set previous [[$best findITerm SI] getNet]
set ordered [lmap item [lsort -integer -index 1 [lmap flop $flops { list [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] $flop }]] { lindex $item 2 }]
foreach flop $ordered {
  [$flop findITerm SI] connect $previous
  set previous [output_net $flop QN]
}
[$best findITerm SI] disconnect
[$best findITerm SI] connect $previous
lappend rewired "[$best getName]/SI"
puts "ECO scan segment of [llength $ordered] flops ahead of [$best getName]"

# The chain that holds that flop, counted from its scan input.
proc chain_of {inst} {
  set steps 0
  set pin SI
  while {1} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan input of [$inst getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match scan_in_delay_* [$inst getName]]} {
      return [string range [$inst getName] 14 end]
    }
    # Hold buffers may stand between two flops of a chain.
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : "A"}]
    incr steps
    if {$steps > 100000} {
      error "scan chain through [$inst getName] does not end"
    }
  }
}

set chain [chain_of $best]
set report [open $flow_dir/reports/scan_chains.txt w]
set base_report [open $env(BASE_DIR)/reports/scan_chains.txt]
foreach line [split [string trimright [read $base_report]] \n] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)$} $line -> index clock length] && $index == $chain} {
    set line [format "%2d %-8s %5d" $index $clock [expr {$length + [llength $flops]}]]
  }
  puts $report $line
}
close $base_report
close $report
puts "ECO chain $chain gains [llength $flops] flops"

# REPAIR
# Setup and hold in every mode, as the released flow's repair stage does; released cells stay
# where they are.
extract_wires $platform_dir/rcx_patterns.rules
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -hold -hold_margin $hold_margin
set_mode capture
read_constraints capture
repair_timing -hold -hold_margin $hold_margin
set_mode shift
read_constraints shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
}
extract_wires $platform_dir/rcx_patterns.rules
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $released {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Only nets whose pins changed are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_function_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# SLEW ON THE ROUTED PATCH
# Before routing, the patch's nets had no wires, so the first repair saw no slew on them. The
# copies beside the settings registers drive wires of up to 100 um to the patch, and the scan
# enable nets took the new flops: this round repairs them on the extracted wires and routes
# what it changed.
set nets_routed [dict create]
foreach net [$block getNets] {
  dict set nets_routed [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
extract_wires $platform_dir/rcx_patterns.rules
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set repaired_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  if {![dict exists $nets_routed $name] || [dict get $nets_routed $name] ne $pins} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr repaired_nets
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_function_slew_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fillers
check_placement -verbose
check_supplies

set file [open $flow_dir/reports/eco_function.txt w]
puts $file "cells added by the patch [llength $added]"
puts $file "flops added [llength $flops]"
puts $file "released pins rewired [llength $rewired]"
puts $file "nets with changed pins $rerouted, then $repaired_nets in the slew round"
set cells_after 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr cells_after
  }
}
puts $file "cells without fill: released $cells_before, now $cells_after"
puts $file "rewired: [join $rewired {, }]"
close $file
save_stage repaired
