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

# The patch is built beside the registers that it drives, where its timing ends.
set anchor_x 0
set anchor_y 0
foreach item $patch_outputs {
  lassign [[$block findInst [odb_name [lindex $item 1]]] getLocation] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $patch_outputs]}]
set anchor_y [expr {$anchor_y / [llength $patch_outputs]}]

set spare_of [dict create]
foreach cell $patch_cells {
  lassign $cell name master
  if {![dict exists $free_spares $master] || ![llength [dict get $free_spares $master]]} {
    error "no free spare $master for patch cell $name"
  }
  set best ""
  set best_distance -1
  foreach inst [dict get $free_spares $master] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  dict set spare_of $name $best
  puts "ECO $name ($master) on [$best getName], [expr {$best_distance / 1000.0}] um from the registers"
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
      $iterm connect [find_net $net]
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
