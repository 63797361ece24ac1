set ::clock_tree_built 1
source flow/setup.tcl
read_db $flow_dir/$env(SPARES_FROM).odb
read_constraints func
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# STARTING LAYOUT
# Fill goes and every cell is locked, so only the spares are placed.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend existing $inst
  }
}
global_route -start_incremental

# UNITS
# A cell belongs to the unit that its name starts with. Clock, hold and port buffers carry no
# unit and are left out of the shares.
set unit_cells [dict create]
foreach inst $existing {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
  if {![regexp {^([^.]+)\.} [$inst getName] -> unit]} continue
  if {[string match u_occ_* $unit] || [string match u_*_rst_* $unit] || $unit eq "u_pclk_mux"} continue
  dict lappend unit_cells $unit $inst
}
set total 0
dict for {unit insts} $unit_cells {
  incr total [llength $insts]
}

# The clock that reaches a flop, found by walking its clock net up through buffers and
# clock gates to the clock controller or the pclk test mux.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[string match u_occ_dsc.* $name]} {
      return dsc_clk
    }
    if {[string match u_occ_pix.* $name]} {
      return pix_clk
    }
    if {[string match u_pclk_mux.* $name]} {
      return pclk
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Halves a set of cells along its longer side, in parts whose counts follow the clusters
# given to each half.
proc split_cells {insts parts} {
  if {$parts <= 1} {
    return [list $insts]
  }
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis [lmap inst $insts { list {*}[$inst getLocation] $inst }]] { lindex $item 2 }]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  concat [split_cells [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [split_cells [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# CLUSTER PLACES
# Each unit gets clusters by its share of the cells, at least one, and the extra ones of the
# settings. A cluster stands at the middle of its part of the unit's cells, and its flop takes
# the clock of most flops there.
set clusters {}
dict for {unit insts} $unit_cells {
  set count [expr {max(1, round(double($spare_clusters) * [llength $insts] / $total))}]
  set plain [string map {\\ ""} $unit]
  if {[dict exists $spare_extra $plain]} {
    incr count [dict get $spare_extra $plain]
  }
  set index 0
  foreach part [split_cells $insts $count] {
    set xs [lmap inst $part { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $part { lindex [$inst getLocation] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set votes [dict create]
    foreach inst $part {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set domain [clock_domain $inst]
      if {$domain ne ""} {
        dict incr votes $domain
      }
    }
    set domain ""
    set best 0
    dict for {name votes_for} $votes {
      if {$votes_for > $best} {
        set domain $name
        set best $votes_for
      }
    }
    if {$domain eq ""} {
      error "no clocked flop near spare cluster $index of $unit"
    }
    regsub -all {[][\\]} $unit "" name
    lappend clusters [list spare_${name}_$index $unit $x $y $domain]
    incr index
  }
}

# SPARE CELLS
# Inputs are tied low, a tie cell for every few inputs, and outputs stay open. A spare flop is
# held off the scan chains and its clock pin is tied too, so that it adds no load to the tree.
set spares {}
set ties {}
foreach cluster $clusters {
  lassign $cluster prefix unit x y domain
  set members {}
  set number 0
  foreach {cell count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
      if {$master eq "NULL"} {
        error "no cell ${cell}_ASAP7_75t_$spare_flavour"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$number]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend members $inst
      lappend spares [list $inst $prefix $domain]
      incr number
    }
  }
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ties $tie
    set net [odb::dbNet_create $block ${prefix}_tie${tie_index}_net]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
}
detailed_placement
check_placement -verbose
foreach inst $existing {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Only the tie nets are new, and no other net changed its pins.
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_spares_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fillers
check_placement -verbose
check_supplies

# SPARE TABLE
# One line a spare: name, cell, cluster, unit, clock of its flop's neighbours, place in DBU.
set file [open $flow_dir/reports/spares.tsv w]
puts $file "# spare cells of the base layers, written by flow/eco_spares.tcl"
foreach item $spares {
  lassign $item inst prefix domain
  set cluster [lsearch -exact -inline -index 0 $clusters $prefix]
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] $prefix [string map {\\ ""} [lindex $cluster 1]] $domain $x $y] \t]
}
close $file

set file [open $flow_dir/reports/eco_spares.txt w]
puts $file "spare clusters [llength $clusters], spare cells [llength $spares], tie cells [llength $ties]"
set by_unit [dict create]
foreach cluster $clusters {
  dict lappend by_unit [lindex $cluster 1] [lindex $cluster 4]
}
dict for {unit domains} $by_unit {
  puts $file [format "%-12s %6d cells %3d clusters  %s" [string map {\\ ""} $unit] [llength [dict get $unit_cells $unit]] [llength $domains] [lsort -unique $domains]]
}
set moved 0
foreach item $spares {
  lassign $item inst prefix
  set cluster [lsearch -exact -inline -index 0 $clusters $prefix]
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, abs($x - [lindex $cluster 2]) + abs($y - [lindex $cluster 3]))}]
}
puts $file "largest distance of a spare from its cluster's place [expr {$moved / 1000.0}] um"
close $file

save_stage spares
