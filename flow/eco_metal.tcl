set ::clock_tree_built 1
source flow/setup.tcl
read_db $flow_dir/spared.odb
read_constraints func
source $platform_dir/setRC.tcl
source $env(PATCH_FILE)

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    error "the layout has no net $name"
  }
  return $net
}

# BASE LAYERS
# No cell is added, removed, resized or moved: the patch only connects spare cells. The fill
# stays where it is.
set cells_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

# SPARES
# A spare is free while none of its outputs is connected.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

# PLACES OF THE PATCH CELLS
# Each patch cell goes where its connections are: the drivers of the layout nets that it reads,
# the register pin that it drives and the other patch cells on its nets, averaged over a few
# rounds. Of the copies of a layout signal, such as a register's output and its buffered
# copies, it reads the one whose driver lies nearest. A cell then takes the free spare of its
# type nearest to that place. The patch's long nets thus start at strong drivers, and no
# released net runs far to a spare.
proc net_driver_place {name} {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net $name has no driver"
}
proc mean {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set fixed [dict create]
set members [dict create]
foreach item $patch_pins {
  lassign $item cell pin direction kind net
  if {$kind eq "layout"} {
    dict lappend fixed $cell [mean [lmap copy $net { net_driver_place $copy }]]
  } elseif {$kind eq "new"} {
    dict lappend members $net $cell
  }
}
foreach item $patch_outputs {
  lassign $item net register pin
  foreach cell [dict get $members $net] {
    dict lappend fixed $cell [[$block findInst [odb_name $register]] getLocation]
  }
}
set place [dict create]
foreach cell $patch_cells {
  set name [lindex $cell 0]
  dict set place $name [mean [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : [list [list 0 0]]}]]
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  foreach cell $patch_cells {
    set name [lindex $cell 0]
    set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
    dict for {net cells} $members {
      if {$name ni $cells} continue
      foreach other $cells {
        if {$other ne $name} {
          lappend points [dict get $place $other]
        }
      }
    }
    dict set next $name [mean $points]
  }
  set place $next
}

# The nearest copy of each layout signal.
set chosen [dict create]
foreach item $patch_pins {
  lassign $item cell pin direction kind net
  if {$kind ne "layout"} continue
  set best ""
  foreach copy $net {
    set far [distance [net_driver_place $copy] [dict get $place $cell]]
    if {$best eq "" || $far < $best_far} {
      set best $copy
      set best_far $far
    }
  }
  dict set chosen $cell/$pin $best
}

set spare_of [dict create]
foreach cell $patch_cells {
  lassign $cell name master
  if {![dict exists $free_spares $master] || ![llength [dict get $free_spares $master]]} {
    error "no free spare $master for patch cell $name"
  }
  set target [dict get $place $name]
  set best ""
  foreach inst [dict get $free_spares $master] {
    set far [distance [$inst getLocation] $target]
    if {$best eq "" || $far < $best_distance} {
      set best $inst
      set best_distance $far
    }
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  dict set spare_of $name $best
  puts [format "ECO %s (%s) on %s, %.1f um from its place (%.1f, %.1f)" $name $master [$best getName] \
    [expr {$best_distance / 1000.0}] [expr {[lindex $target 0] / 1000.0}] [expr {[lindex $target 1] / 1000.0}]]
}

# CONNECTIONS
set patch_net [dict create]
proc patch_net {name} {
  global patch_net block
  if {![dict exists $patch_net $name]} {
    dict set patch_net $name [odb::dbNet_create $block eco_metal_[dict size $patch_net]]
  }
  dict get $patch_net $name
}
foreach item $patch_pins {
  lassign $item cell pin direction kind net
  set inst [dict get $spare_of $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {$kind eq "low"} {
    continue
  }
  set tie_net [$iterm getNet]
  $iterm disconnect
  switch $kind {
    layout {
      $iterm connect [find_net [dict get $chosen $cell/$pin]]
    }
    new {
      $iterm connect [patch_net $net]
    }
  }
}
set rewired {}
foreach item $patch_outputs {
  lassign $item net register pin
  set iterm [[$block findInst [odb_name $register]] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $net]
  lappend rewired $register/$pin
}

# Every cell stays as it was.
if {[llength [$block getInsts]] != $cells_before} {
  error "the patch changed the number of cells"
}
foreach inst [$block getInsts] {
  if {[dict get $places_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell [$inst getName] changed"
  }
}

# ROUTING
# Only nets whose pins changed are routed again.
global_route -start_incremental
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
detailed_route -output_drc $flow_dir/reports/eco_metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement -verbose
check_supplies

set file [open $flow_dir/reports/eco_metal.txt w]
puts $file "spare cells used [dict size $spare_of]"
puts $file "nets with changed pins $rerouted"
puts $file "rewired: [join $rewired {, }]"
foreach cell $patch_cells {
  set inst [dict get $spare_of [lindex $cell 0]]
  lassign [$inst getLocation] x y
  puts $file [format "%-30s %-22s %8.3f %8.3f" [$inst getName] [lindex $cell 1] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file
save_stage final
