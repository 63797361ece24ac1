read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $env(PLATFORM_DIR)/lef/$lef.lef
}
if {[info exists env(DESIGN_DB)]} {
  read_db $env(DESIGN_DB)
} else {
  read_def $env(DESIGN_DEF)
}
if {[info exists env(DESIGN_FAULTS)]} {
  source $env(DESIGN_FAULTS)
}
source $env(V0_CUTS)

# A cell pin often lands its V0 in a horizontal M1 stub exactly one wire wide. Where routed M1
# covers the stub's top and bottom edges over the whole V0, the merged M1 no longer has the
# cut's width along either axis (rule V0.M1.AUX.3). The LEF has no V0, so the cuts come from
# the cells' GDS (V0_CUTS, written by scripts/v0_cuts.py).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set wire_width [$m1 getWidth]
set via_width $wire_width

# STUBS OF EACH MASTER
# Horizontal M1 rectangles of signal pins, in the master's own coordinates.
set stubs [dict create]
proc master_stubs {master} {
  global stubs m1 wire_width
  set name [$master getName]
  if {![dict exists $stubs $name]} {
    set list {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m1} continue
          if {[$box getDY] == $wire_width && [$box getDX] > $wire_width} {
            lappend list [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    dict set stubs $name $list
  }
  return [dict get $stubs $name]
}

# Master coordinates to the design's, by the instance's orientation and box.
proc place_rect {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set bx [$box xMin]
  set by [$box yMin]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0   { return [list [expr {$bx + $x1}] [expr {$by + $y1}] [expr {$bx + $x2}] [expr {$by + $y2}]] }
    MX   { return [list [expr {$bx + $x1}] [expr {$by + $height - $y2}] [expr {$bx + $x2}] [expr {$by + $height - $y1}]] }
    MY   { return [list [expr {$bx + $width - $x2}] [expr {$by + $y1}] [expr {$bx + $width - $x1}] [expr {$by + $y2}]] }
    R180 { return [list [expr {$bx + $width - $x2}] [expr {$by + $height - $y2}] [expr {$bx + $width - $x1}] [expr {$by + $height - $y1}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
}

# ROUTED M1 OF A NET
# Wire segments, patches and the M1 boxes of vias.
proc via_m1_boxes {via_boxes ox oy} {
  global m1
  set list {}
  foreach box $via_boxes {
    if {[$box getTechLayer] eq $m1} {
      lappend list [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
    }
  }
  return $list
}

proc routed_m1 {wire} {
  global m1
  set rects {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set ox [expr {[$shape xMin] - [$via_box xMin]}]
      set oy [expr {[$shape yMin] - [$via_box yMin]}]
      lappend rects {*}[via_m1_boxes [$via getBoxes] $ox $oy]
    } elseif {[$shape getTechLayer] eq $m1} {
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# CROSSINGS
# Runs along the stub where routed M1 passes both its top and its bottom edge, at least a via wide.
proc crossings {stub rects} {
  global via_width
  lassign $stub sx1 sy1 sx2 sy2
  set cuts [list $sx1 $sx2]
  set above {}
  set below {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x2 <= $sx1 || $x1 >= $sx2} continue
    if {$y1 <= $sy2 && $y2 > $sy2} {
      lappend above $rect
    }
    if {$y2 >= $sy1 && $y1 < $sy1} {
      lappend below $rect
    }
    lappend cuts [expr {max($x1, $sx1)}] [expr {min($x2, $sx2)}]
  }
  if {![llength $above] || ![llength $below]} {
    return {}
  }
  set cuts [lsort -integer -unique $cuts]
  set runs {}
  set start ""
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set covered 0
    foreach side {above below} {
      set hit 0
      foreach rect [set $side] {
        if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
          set hit 1
          break
        }
      }
      incr covered $hit
    }
    if {$covered == 2} {
      if {$start eq ""} {
        set start $left
      }
      set end $right
    } elseif {$start ne ""} {
      lappend runs [list $start $end]
      set start ""
    }
  }
  if {$start ne ""} {
    lappend runs [list $start $end]
  }
  set wide {}
  foreach run $runs {
    if {[lindex $run 1] - [lindex $run 0] >= $via_width} {
      lappend wide $run
    }
  }
  return $wide
}

# V0 cuts of an instance that lie in a placed stub.
proc stub_cuts {inst placed} {
  global v0_cuts
  set master [[$inst getMaster] getName]
  if {![dict exists $v0_cuts $master]} {
    error "$master has no V0 cuts in $::env(V0_CUTS)"
  }
  lassign $placed sx1 sy1 sx2 sy2
  set cuts {}
  foreach cut [dict get $v0_cuts $master] {
    set box [place_rect $inst {*}$cut]
    lassign $box x1 y1 x2 y2
    if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} {
      lappend cuts $box
    }
  }
  return $cuts
}

# A cut's side stays drawn, and the rule met, unless pin or routed M1 runs on past it over the
# cut's whole height.
proc pin_rects {inst pin} {
  global m1
  set rects {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m1} {
        lappend rects [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

proc sides_covered {cut rects} {
  lassign $cut cx1 cy1 cx2 cy2
  set left 0
  set right 0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$y1 > $cy1 || $y2 < $cy2} continue
    if {$x1 < $cx1 && $x2 >= $cx1} {
      set left 1
    }
    if {$x2 > $cx2 && $x1 <= $cx2} {
      set right 1
    }
  }
  return [expr {$left && $right}]
}

# SEARCH
set dbu [$block getDefUnits]
set found {}
set away 0
set at_end 0
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set rects [routed_m1 $wire]
  if {![llength $rects]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    foreach stub [master_stubs [$inst getMaster]] {
      if {[lindex $stub 0] ne $pin} continue
      set placed [place_rect $inst {*}[lrange $stub 1 4]]
      incr checked
      set runs [crossings $placed $rects]
      if {![llength $runs]} continue
      set cuts [stub_cuts $inst $placed]
      foreach run $runs {
        set over {}
        set beside 0
        foreach cut $cuts {
          if {[lindex $cut 0] >= [lindex $run 0] && [lindex $cut 2] <= [lindex $run 1]} {
            if {[sides_covered $cut [concat [pin_rects $inst $pin] $rects]]} {
              lappend over $cut
            } else {
              incr beside
            }
          }
        }
        incr at_end $beside
        if {![llength $over]} {
          if {!$beside} {
            incr away
          }
          continue
        }
        foreach cut $over {
          set x [expr {([lindex $cut 0] + [lindex $cut 2]) / 2.0 / $dbu}]
          set y [expr {([lindex $cut 1] + [lindex $cut 3]) / 2.0 / $dbu}]
          lappend found [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $pin [$net getName] $x $y]
        }
      }
    }
  }
}

# REPORT
# A design in which no stub meets its net's routed M1 has been read wrongly, not checked.
if {!$checked} {
  error "no pin stub met the routed M1 of its net"
}
puts "NOTE $checked pin stubs checked against the routed M1 of their nets"
foreach item $found {
  lassign $item inst master orient pin net x y
  puts [format "CROSSING %-10.3f %-9.3f %-22s %-4s %-4s %-40s %s" $x $y $master $orient $pin $inst $net]
}
set by_master [dict create]
foreach item $found {
  dict incr by_master "[lindex $item 1] [lindex $item 2] [lindex $item 3]"
}
dict for {key count} $by_master {
  puts "MASTER $key $count"
}
puts "NOTE $away stub crossings away from every V0"
puts "NOTE $at_end stub crossings over a V0 at the stub's end, whose end stays drawn"
puts "CHECK [llength $found] stub crossings over a V0"
if {[llength $found]} {
  exit 1
}
